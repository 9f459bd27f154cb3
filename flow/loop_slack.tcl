# Slack of the decoder reconstruction loop against its one-cycle
# requirement, at SS on sign-off's parasitics and the functional constraints

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DATABASE)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set loop_registers [get_cells -hierarchical -filter "full_name =~ *u_channel*value*" *]
if {[llength $loop_registers] == 0} {
  error "loop: no loop register found"
}
set loop [lindex [find_timing_paths -from $loop_registers -to $loop_registers -sort_by_slack] 0]
set clock [lindex [find_timing_paths -path_group clk -sort_by_slack] 0]
if {$loop eq "" || $clock eq ""} {
  error "loop: no timed path"
}
report_checks -from $loop_registers -to $loop_registers -format full_clock_expanded -digits 1
puts [format "loop: %d registers, worst loop path %.1f ps from clock to data, setup slack %.1f ps against the %.0f ps period" \
        [llength $loop_registers] [get_property $loop arrival] [get_property $loop slack] \
        [get_property [get_clocks clk] period]]
puts [format "loop: worst setup slack of clk %.1f ps, at %s" [get_property $clock slack] \
        [get_full_name [get_property $clock endpoint]]]
