# fbcd implementation constraints (ps), read by synthesis and the layout
# after the functional mode's own. Sign-off and the hand-off constraints
# carry the functional mode's file alone.

# Decoder reconstruction loop
# The loop must close in one core cycle. Synthesis and the layout hold each
# lane channel's left-pixel loop to 500 ps instead, so that synthesis builds
# fast adders there and the loop keeps its margin through layout. This only
# tightens the clock's own check.
set loop_registers [get_cells -hierarchical -filter "full_name =~ *u_channel*value*" *]
set_max_delay 500 -from $loop_registers -to $loop_registers

# Input hold at the fast corner
# The layout times both corners in one session, so its port budgets count
# from the register nearest the mean clock arrival at both corners at once.
# Sign-off times one corner at a time. In run r11 its reference register
# at FF arrived 5.7 ps before the layout's, so every input read 5.7 ps more
# hold slack in the layout than at sign-off. The layout's minimum input
# delays are therefore 6 ps early.
source /opt/signoff/sdc.tcl
set input_hold_margin 6
set core_inputs [get_ports {req_valid req_kind req_data[*] tex_ready scan_in[0] scan_in[1] scan_in[2]
                            scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set fabric_inputs [get_ports {axi_arready axi_rvalid axi_rdata[*] axi_rresp[*] axi_rlast axi_rid[*] scan_in[7]}]
set_input_delay {*}[at_mean_arrival clk] -min -$input_hold_margin $core_inputs
set_input_delay {*}[at_mean_arrival aclk] -min -$input_hold_margin $fabric_inputs
