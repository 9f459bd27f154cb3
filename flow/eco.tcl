# Timing and electrical ECO of the routed fbcd, on its extracted parasitics

define_corners ss ff
foreach lib $::env(LIB_FILES) {
  read_liberty -corner ss $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner ff $lib
}
read_db $::env(LAYOUT_DIR)/route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_sdc $::env(IMPLEMENTATION_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_LAYER_ADJUSTMENT)
read_spef $::env(LAYOUT_DIR)/route.spef

proc worst_slack {delay corner} {
  set path [lindex [find_timing_paths -corner $corner -path_delay $delay -sort_by_slack] 0]
  if {$path eq ""} {
    error "eco: no timed path at $corner"
  }
  return [get_property $path slack]
}

# What is left to mend
# ECO_SETUP_MARGIN and ECO_HOLD_MARGIN count endpoints that pass by less
# as violations too; both are 0 in the flow.
proc violations {} {
  set setup [worst_slack max ss]
  set hold [expr {min([worst_slack min ss], [worst_slack min ff])}]
  set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
                    + [sta::max_fanout_violation_count]}]
  puts [format "eco: setup WNS %.1f ps, hold WNS %.1f ps, %d slew, capacitance or fanout violations" \
          $setup $hold $limits]
  return [list [expr {$setup < $::env(ECO_SETUP_MARGIN)}] [expr {$hold < $::env(ECO_HOLD_MARGIN)}] \
            [expr {$limits > 0}]]
}

# The ECO's design is the final one, under the name that sign-off reads.
proc save_design {} {
  write_db $::env(LAYOUT_DIR)/eco.odb
  write_def $::env(LAYOUT_DIR)/eco.def
  write_def $::env(LAYOUT_DIR)/$::env(DESIGN).def
}

lassign [violations] setup_left hold_left limits_left
set rounds 0
set saved 0
while {($setup_left || $hold_left || $limits_left) && $rounds < $::env(ECO_ROUNDS)} {
  incr rounds
  puts "eco: round $rounds"

  # Cells before the edit, to find what the repair added, resized or moved
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  remove_fillers
  global_route -start_incremental
  if {$limits_left} {
    repair_design
  }
  if {$setup_left} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
  }
  if {$hold_left} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  }

  # Only new and resized cells may move in legalization, so that the
  # routed neighbourhood stays as it is.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Wires of every net on a changed cell are taken out and routed again.
  set changed 0
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: $changed cells added, resized or moved, [dict size $touched] nets routed again"
  if {$changed == 0} {
    puts "eco: the repair found no more to change"
    global_route -end_incremental
    filler_placement $::env(FILL_CELLS)
    global_connect
    break
  }
  global_route -end_incremental

  set_thread_count $::env(ROUTE_THREADS)
  detailed_route -output_drc $::env(LAYOUT_DIR)/eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  save_design
  set saved 1
  set report [open $::env(LAYOUT_DIR)/eco_drc.rpt]
  puts "eco: DRC violations after detailed routing [regexp -all {violation type:} [read $report]]"
  close $report

  # The changed design is extracted from its DEF by the same extraction as
  # the routed design, which is the one that sign-off runs.
  set ::env(EXTRACT_DEF) $::env(LAYOUT_DIR)/eco.def
  set ::env(EXTRACT_SPEF) $::env(LAYOUT_DIR)/eco.spef
  exec {*}$::env(EXTRACT_COMMAND) >& $::env(LAYOUT_DIR)/eco_extract.log
  read_spef $::env(LAYOUT_DIR)/eco.spef
  lassign [violations] setup_left hold_left limits_left
}
if {!$saved} {
  puts "eco: nothing was changed, the routed design is written as it is"
  save_design
  file copy -force $::env(LAYOUT_DIR)/route.spef $::env(LAYOUT_DIR)/eco.spef
  file mtime $::env(LAYOUT_DIR)/eco.spef [clock seconds]
}
puts "eco: rounds $rounds"

# Figures
source [file join [file dirname [info script]] figures.tcl]

report_figures eco
