# Routing of fbcd on M1 to M7, fill, and the routed picture

# Picture
# The router's tool draws nothing, so the picture is taken by OpenROAD from
# the routed DEF, with the supply grid left out to show the signal wires.
if {[info exists ::env(LAYOUT_PICTURE)]} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_def $::env(LAYOUT_DIR)/route.def
  save_image -resolution 0.12 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(LAYOUT_PICTURE)
  exit
}

define_corners ss ff
foreach lib $::env(LIB_FILES) {
  read_liberty -corner ss $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner ff $lib
}
read_db $::env(LAYOUT_DIR)/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE)
set_wire_rc -clock -layers {M6 M7}

# Nothing may be routed above M7, which the reduced stack does not have.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Global routing
# The router must finish without overflow. When it does not, the stage
# stops with the congestion report, which names the crowded gcells and
# their nets, so that the cause is mended in the floorplan or placement.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_LAYER_ADJUSTMENT)
set congestion_file $::env(LAYOUT_DIR)/route_congestion.rpt

# Entries of a congestion or DRC report
proc violations_in {file} {
  if {![file exists $file]} {
    return 0
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  return [regexp -all {violation type:} $text]
}

proc route_globally {args} {
  global congestion_file
  if {[catch {global_route {*}$args -congestion_report_file $congestion_file} message]} {
    puts "route: global routing overflows: $message"
    puts "route: gcell edges over the adjusted capacity [violations_in $congestion_file], see $congestion_file"
    exit 1
  }
}

# The router stops on a real overflow, so a finished route has none. The
# report then lists only gcell edges over the adjusted capacity, which still
# have free tracks.
route_globally
puts "route: overflow after global routing 0"
puts "route: gcell edges over the adjusted capacity after global routing [violations_in $congestion_file]"

# Repair on the global routes
# The wires are now known by layer, so slew, setup and hold are repaired
# again, and the routes of the changed nets are brought up to date.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
route_globally -end_incremental
global_connect
puts "route: overflow after repair 0"
puts "route: gcell edges over the adjusted capacity after repair [violations_in $congestion_file]"

# Figures at global routing, to judge a change before detailed routing
estimate_parasitics -global_routing

proc slack_figures {stage kind clock corner} {
  set delay [expr {$kind eq "setup" ? "max" : "min"}]
  set worst [find_timing_paths -path_group $clock -corner $corner -path_delay $delay -sort_by_slack]
  if {[llength $worst] == 0} {
    error "$stage: clock $clock has no timed $kind path at $corner"
  }
  set failing [find_timing_paths -path_group $clock -corner $corner -path_delay $delay \
                 -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
  set tns [tcl::mathop::+ 0.0 {*}[lmap path $failing {get_property $path slack}]]
  puts [format "%s: %s WNS %s %s %.1f ps" $stage $kind $clock [string toupper $corner] \
          [get_property [lindex $worst 0] slack]]
  puts [format "%s: %s TNS %s %s %.1f ps" $stage $kind $clock [string toupper $corner] $tns]
  puts [format "%s: %s failing endpoints %s %s %d" $stage $kind $clock [string toupper $corner] \
          [llength $failing]]
}

# Earliest early and latest late arrival of the rising edge at the
# register and macro clock pins, derates included
proc clock_window {clock corner} {
  with_output_to_variable text [list report_clock_latency -clock $clock -corner $corner -digits 2]
  if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+)\s+latency} $text -> early late]} {
    error "no rise latency of $clock at $corner in: $text"
  }
  return [list $early $late]
}

proc report_figures {stage} {
  global block
  foreach clock {clk aclk} {
    slack_figures $stage setup $clock ss
  }
  foreach corner {ss ff} {
    foreach clock {clk aclk} {
      slack_figures $stage hold $clock $corner
    }
  }
  foreach corner {ss ff} {
    lassign [clock_window clk $corner] early late
    puts [format "%s: clk insertion %s %.1f ps" $stage [string toupper $corner] $late]
    puts [format "%s: clk skew with derates %s %.1f ps" $stage [string toupper $corner] [expr {$late - $early}]]
  }
  set area 0.0
  set count 0
  set slvt 0
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* $name]} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr count
    if {[string match *_SL $name]} {
      incr slvt
    }
  }
  puts [format "%s: standard cell area %.1f um2" $stage $area]
  puts [format "%s: instances %d" $stage $count]
  puts [format "%s: SLVT share %.1f%% (%d instances)" $stage [expr {100.0 * $slvt / $count}] $slvt]
  puts [format "%s: slew violations %d" $stage [sta::max_slew_violation_count]]
  puts [format "%s: capacitance violations %d" $stage [sta::max_capacitance_violation_count]]
  puts [format "%s: fanout violations %d" $stage [sta::max_fanout_violation_count]]
}

report_figures global_route

# Antennas
# The reduced technology LEF, like the kit's, states no antenna rules, so
# the check is expected to find nothing. The kit has no diode cell either,
# so anything it did find would be cured with metal bridges.
set antenna_violations [check_antennas]
puts "route: antenna violations after global routing $antenna_violations"
if {$antenna_violations > 0} {
  repair_antennas -jumper_only
}

# Detailed routing
# The thread count is fixed here, not taken from the make call, because the
# router's result depends on it.
set_thread_count $::env(ROUTE_THREADS)
set drc_file $::env(LAYOUT_DIR)/route_drc.rpt
detailed_route -output_drc $drc_file -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# Fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(LAYOUT_DIR)/route.odb
write_def $::env(LAYOUT_DIR)/route.def
write_def $::env(LAYOUT_DIR)/$::env(DESIGN).def

# Figures of the routed design, from extracted parasitics
# The database and DEF are written first, since extraction drops the
# router's patches.
puts "route: DRC violations after detailed routing [violations_in $drc_file]"
puts "route: antenna violations after detailed routing [check_antennas]"
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(LAYOUT_DIR)/route.spef
read_spef $::env(LAYOUT_DIR)/route.spef
report_clock_latency -clock clk -corner ss
report_figures route
