# Release 1.5: FENCE at gate level, on release 1.4's routed netlist
# (specification, release 1.5, the edit at gate level)

# Register field equal to 15 and the core out of reset, beside the port
# register: QN of u_req.in_data[40] to [42], the true bit 43 and the
# inverted reset
spare spare_g44_nor2_0 A=_0562_ B=_0563_ Y=eco_fence_low
spare spare_g44_inv_0 A=u_req._04366_ Y=eco_fence_bit43_n
spare spare_g44_nor2_1 A=_0564_ B=eco_fence_bit43_n Y=eco_fence_high
spare spare_g44_nand2_0 A=eco_fence_low B=eco_fence_high Y=eco_fence_n
spare spare_g44_inv_1 A=eco_fence_n Y=eco_fence
spare spare_g44_nand2_1 A=eco_fence B=_3024_ Y=eco_keep_n
spare spare_g44_buf_0 A=eco_keep_n Y=eco_keep_n_far

# Invalidation or core reset, held off for a fence; B stays tied low
spare spare_g16_ao21_0 A1=_3388_ A2=eco_keep_n_far B=spare_g16_tie_low Y=eco_invalidate
move _4540_/A _3388_ eco_invalidate
