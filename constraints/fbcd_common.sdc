# fbcd constraints common to both modes
# The mode file sets core_period, fabric_period, test_level and the port budgets.

# Core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Fabric clock
create_clock -name aclk -period $fabric_period [get_ports aclk]
set_clock_uncertainty -setup 50 [get_clocks aclk]
set_clock_uncertainty -hold 8 [get_clocks aclk]

# Test controls
# scan_mode is static in each mode: 0 in the functional mode, 1 in scan shift.
set_case_analysis $test_level [get_ports scan_mode]
# scan_en is static in each mode and follows scan_mode.
set_case_analysis $test_level [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The macros have a typical view only, so their delays get 10% either way.
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram7_64x28} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set fabric_clock [at_mean_arrival aclk]

# Texture filter interface, west edge
set filter_inputs [get_ports {req_valid req_kind req_data[*] tex_ready}]
set filter_outputs [get_ports {req_ready tex_valid tex_data[*] tex_error}]
set_input_delay {*}$core_clock -max $filter_input $filter_inputs
set_input_delay {*}$core_clock -min 0 $filter_inputs
set_output_delay {*}$core_clock -max $filter_output $filter_outputs
set_output_delay {*}$core_clock -min 0 $filter_outputs

# AXI read interface, east edge
set axi_inputs [get_ports {axi_arready axi_rvalid axi_rdata[*] axi_rresp[*] axi_rlast axi_rid[*]}]
set axi_outputs [get_ports {axi_arvalid axi_araddr[*] axi_arlen[*] axi_arsize[*] axi_arburst[*]
                            axi_arid[*] axi_arcache[*] axi_arprot[*] axi_arlock axi_arqos[*] axi_rready}]
set_input_delay {*}$fabric_clock -max $fabric_input $axi_inputs
set_input_delay {*}$fabric_clock -min 0 $axi_inputs
set_output_delay {*}$fabric_clock -max $fabric_output $axi_outputs
set_output_delay {*}$fabric_clock -min 0 $axi_outputs

# Scan interface, south edge
set_input_delay {*}$core_clock -max [expr {0.4 * $core_period}] [get_ports {scan_mode scan_en}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_mode scan_en}]

# Chain 7 holds the fabric-domain flops and chains 0 to 6 the core's, so each
# chain's ports are timed on the clock of its flops.
foreach chain {0 1 2 3 4 5 6 7} {
  if {$chain == 7} {
    set clock $fabric_clock
    set budget [expr {0.4 * $fabric_period}]
  } else {
    set clock $core_clock
    set budget [expr {0.4 * $core_period}]
  }
  set_input_delay {*}$clock -max $budget [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$clock -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$clock -max $budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$clock -min 0 [get_ports "scan_out\[$chain\]"]
}

# Resets
# rst_n and arst_n are asynchronous to both clocks and enter through the reset
# synchronizers, so each is bounded to one core period and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n arst_n}]
# The reset inputs have no clock, so no hold check applies to them.
set_false_path -hold -from [get_ports {rst_n arst_n}]

# Crossings between clk and aclk
# The bounds name the data pins of the first stages, so that the scan path
# into the same flops, which stays inside one clock in shift, keeps its
# ordinary checks.
set gray_stages [get_pins -hierarchical *gray_sync*.stage1*/D]
set level_stages [get_pins -hierarchical {*u_xreq_sync.stage1*/D *u_xack_sync.stage1*/D}]
set command_words [get_pins -hierarchical *cmd_word_q*/D]
set error_bits [get_pins -hierarchical *stage_error_q*/D]
set half_core [expr {$core_period / 2.0}]

foreach launch {clk aclk} {
  # Gray pointer bits into their first synchronizer stage are bounded to half a
  # core period, so that their spread with clock skew stays under one period of
  # either clock and no reader sees two bits change out of order.
  set_max_delay $half_core -ignore_clock_latency -from [get_clocks $launch] -to $gray_stages
  # Gray pointer bits are sampled asynchronously, so hold does not apply.
  set_false_path -hold -from [get_clocks $launch] -to $gray_stages
  # Handshake levels (xreq, xack) into their first synchronizer stage are
  # bounded to one core period, so that a level settles before its next edge.
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks $launch] -to $level_stages
  # Handshake levels are sampled asynchronously, so hold does not apply.
  set_false_path -hold -from [get_clocks $launch] -to $level_stages
}

# Command FIFO words are read by the fabric at least two edges after the Gray
# pointer that covers them, so they are bounded to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to $command_words
# The words are held while the pointer crosses, so hold does not apply.
set_false_path -hold -from [get_clocks clk] -to $command_words

# Staging error bits are read by the core under the synchronized write
# pointer, at least two edges after they are written, so they are bounded to
# one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks aclk] -to $error_bits
# The error bits are held while the pointer crosses, so hold does not apply.
set_false_path -hold -from [get_clocks aclk] -to $error_bits
