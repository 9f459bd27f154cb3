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
read_sdc $::env(IMPLEMENTATION_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE)
set_wire_rc -clock -layers {M6 M7}

# Nothing may be routed above M7, which the reduced stack does not have.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Pin escapes of the macros
# A macro's M4 pins sit between the ends of its M4 supply bars. A V4 cut on a
# pin leaves its M4 landing too close to the bar ends (corner and end-of-line
# spacing), and a column of banks whose nets leave over the macro on M5 then
# fails along its whole pin edge. V4 is therefore kept off each macro's pin
# strip and 0.2 um beyond it, so that every pin leaves on M4 first.
set dbu [$block getDbUnitsPerMicron]
set cut_layer [[ord::get_db_tech] findLayer V4]
set pin_strips 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set inst_box [$inst getBBox]
  set pin_left ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set box [$iterm getBBox]
    if {$pin_left eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] pin_left pin_bottom pin_right pin_top
    }
    set pin_left [expr {min($pin_left, [$box xMin])}]
    set pin_bottom [expr {min($pin_bottom, [$box yMin])}]
    set pin_right [expr {max($pin_right, [$box xMax])}]
    set pin_top [expr {max($pin_top, [$box yMax])}]
  }
  if {$pin_left eq ""} {
    continue
  }
  set margin [expr {round(0.2 * $dbu)}]
  if {$pin_right - [$inst_box xMin] > [$inst_box xMax] - $pin_left} {
    odb::dbObstruction_create $block $cut_layer [expr {$pin_left - $margin / 4}] $pin_bottom \
      [expr {$pin_right + $margin}] $pin_top
  } else {
    odb::dbObstruction_create $block $cut_layer [expr {$pin_left - $margin}] $pin_bottom \
      [expr {$pin_right + $margin / 4}] $pin_top
  }
  incr pin_strips
}
puts "route: V4 kept off the pin strips of $pin_strips macros"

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

source [file join [file dirname [info script]] figures.tcl]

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

# Figures of the routed design
# Its parasitics are extracted in a stage of their own, and the ECO stage
# reports its timing.
puts "route: DRC violations after detailed routing [violations_in $drc_file]"
puts "route: antenna violations after detailed routing [check_antennas]"
