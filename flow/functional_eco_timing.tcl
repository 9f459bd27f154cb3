# Timing of release 1.1 after the functional ECO, and repair of the new cells
# alone where it is needed, on the extracted parasitics

define_corners ss ff
foreach lib $::env(LIB_FILES) {
  read_liberty -corner ss $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner ff $lib
}
set out $::env(ECO_DIR)
read_db $out/routed.odb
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

proc extract_design {def} {
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEF) $::env(ECO_DIR)/eco.spef
  exec {*}$::env(EXTRACT_COMMAND) >& $::env(ECO_DIR)/extract.log
  read_spef $::env(ECO_DIR)/eco.spef
}

extract_design $out/routed.def

# Start cells and their nets are held, so that a repair can only size new
# cells and buffer new nets.
set start [dict create]
set names [open $out/start_cells.txt]
foreach name [split [read -nonewline $names] \n] {
  dict set start $name 1
}
close $names
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

proc worst_slack {delay corner} {
  set path [lindex [find_timing_paths -corner $corner -path_delay $delay -sort_by_slack] 0]
  if {$path eq ""} {
    error "eco11: no timed path at $corner"
  }
  return [get_property $path slack]
}

proc violations {} {
  set setup [worst_slack max ss]
  set hold [expr {min([worst_slack min ss], [worst_slack min ff])}]
  set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
                    + [sta::max_fanout_violation_count]}]
  puts [format "eco11: setup WNS %.1f ps, hold WNS %.1f ps, %d slew, capacitance or fanout violations" \
          $setup $hold $limits]
  return [list [expr {$setup < $::env(ECO_SETUP_MARGIN)}] [expr {$hold < $::env(ECO_HOLD_MARGIN)}] \
            [expr {$limits > 0}]]
}

lassign [violations] setup_left hold_left limits_left
set rounds 0
while {($setup_left || $hold_left || $limits_left) && $rounds < $::env(ECO_ROUNDS)} {
  incr rounds
  puts "eco11: repair round $rounds"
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

  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] $net
      }
    }
  }
  puts "eco11: round $rounds touched [dict size $touched] nets"
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  if {[dict size $touched] == 0} {
    filler_placement $::env(FILL_CELLS)
    global_connect
    break
  }
  set_thread_count $::env(ROUTE_THREADS)
  detailed_route -output_drc $out/repair_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  write_def $out/repaired.def
  extract_design $out/repaired.def
  lassign [violations] setup_left hold_left limits_left
}
puts "eco11: repair rounds $rounds"

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
check_placement -verbose
write_db $out/eco.odb
write_def $out/$::env(DESIGN).def

# The final design is extracted once more from the DEF that sign-off reads.
extract_design $out/$::env(DESIGN).def

foreach inst [$block getInsts] {
  set name [$inst getName]
  dict unset start $name
}
puts "eco11: start cells removed [dict size $start]"

source [file join [file dirname [info script]] figures.tcl]
report_figures eco11
