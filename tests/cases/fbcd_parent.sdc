# Parent of one fbcd: the block's functional clocks, budgets, derates and loads (ps, fF)

# Clocks
# They are propagated, as the block's own are once its tree is built. Under
# ideal clocks the timer takes the model's insertion delay off every check
# at its clock pin.
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name aclk -period 1666 [get_ports aclk]
set_clock_uncertainty -setup 50 [get_clocks aclk]
set_clock_uncertainty -hold 8 [get_clocks aclk]
set_propagated_clock [all_clocks]

# Test controls
set_case_analysis 0 [get_ports {scan_mode scan_en}]

# Loads
set_load 10 [all_outputs]

# On-chip variation
# The model's setup and hold checks already hold the block's derates, but its
# delays to the outputs hold none, so the parent derates them as any cell.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Texture filter interface
set filter_inputs [get_ports {req_valid req_kind req_data[*] tex_ready}]
set filter_outputs [get_ports {req_ready tex_valid tex_data[*] tex_error}]
set_input_delay -clock clk -max 470 $filter_inputs
set_input_delay -clock clk -min 0 $filter_inputs
set_output_delay -clock clk -max 530 $filter_outputs
set_output_delay -clock clk -min 0 $filter_outputs

# AXI read interface
set axi_inputs [get_ports {axi_arready axi_rvalid axi_rdata[*] axi_rresp[*] axi_rlast axi_rid[*]}]
set axi_outputs [get_ports {axi_arvalid axi_araddr[*] axi_arlen[*] axi_arsize[*] axi_arburst[*]
                            axi_arid[*] axi_arcache[*] axi_arprot[*] axi_arlock axi_arqos[*] axi_rready}]
set_input_delay -clock aclk -max 900 $axi_inputs
set_input_delay -clock aclk -min 0 $axi_inputs
set_output_delay -clock aclk -max 830 $axi_outputs
set_output_delay -clock aclk -min 0 $axi_outputs
