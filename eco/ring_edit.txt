# Release 1.6: configuration packets wait for the fetch unit's ring, at gate
# level on release 1.5's routed netlist (specification, release 1.6, the
# edit at gate level)

# Ring empty and the crossing running or lost, beside the fetch unit: the
# QN outputs of ext_count_q[0] to [5], reserving (_3424_) and the QN of
# cross_q[1] (_1888_). The AND terms keep their other inputs on the tie net.
spare spare_g16_ao22_0 A1=_1881_ A2=_1882_ B1=spare_g16_tie_low B2=spare_g16_tie_low Y=eco_count_low
spare spare_g16_ao22_1 A1=_1883_ A2=_1884_ B1=spare_g16_tie_low B2=spare_g16_tie_low Y=eco_count_middle
spare spare_g16_nand2_0 A=eco_count_low B=eco_count_middle Y=eco_count_low_busy
spare spare_g16_nand2_1 A=_1885_ B=_1886_ Y=eco_count_high_busy
spare spare_g16_nor2_0 A=eco_count_low_busy B=eco_count_high_busy Y=eco_ring_empty
spare spare_g16_nor2_1 A=_3424_ B=_1888_ Y=eco_crossing_free

# fetch_idle, ANDed into the header cache's idle term (_3133_ or
# u_hdr._0831_), which both the port register's load (_4270_) and the
# invalidation (remap4620) take: one AO22 feeds both inputs of each OR
spare spare_g25_ao21_0 A1=eco_ring_empty A2=eco_crossing_free B=spare_g25_tie_low Y=eco_fetch_idle
spare spare_g25_ao22_0 A1=_3133_ A2=eco_fetch_idle B1=u_hdr._0831_ B2=eco_fetch_idle Y=eco_header_idle
move _4270_/A1 _3133_ eco_header_idle
move _4270_/A2 u_hdr._0831_ eco_header_idle
move remap4620/A1 u_hdr._0831_ eco_header_idle
move remap4620/A2 _3133_ eco_header_idle
