# Release 1.1 on release 1.0's routed fbcd: the AXI_ATTR edit, placed in free
# sites, routed and repaired with every start cell held where it is

define_corners ss ff
foreach lib $::env(LIB_FILES) {
  read_liberty -corner ss $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner ff $lib
}
read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_sdc $::env(IMPLEMENTATION_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set out $::env(ECO_DIR)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_LAYER_ADJUSTMENT)

# Plan of the edit
# The routed netlist is written as it stands, and the plan copies the new
# registers' cones from the 1.1 netlist onto it.
write_verilog $out/start.v
set lefs {}
foreach lef [list $::env(TECH_LEF) {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS)] {
  lappend lefs --lef $lef
}
exec python3 [file join [file dirname [info script]] functional_eco_plan.py] \
  --new $::env(ECO_NETLIST) --routed $out/start.v {*}$lefs --chains $::env(START_CHAINS) \
  --chains-out $out/scan_chains.txt --tcl $out/edit.tcl > $out/plan.rpt
puts [exec cat $out/plan.rpt]

# Start cells
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [$inst getLocation]
}
# Fill and taps are left out, since fill is taken out and put back.
set names [open $out/start_cells.txt w]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    puts $names [$inst getName]
  }
}
close $names
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}

remove_fillers
global_route -start_incremental

# Edit
set added {}
set touched [dict create]

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco11: no net $name"
  }
  return $net
}

# Bus brackets in an instance name are stored escaped, as the netlist reader
# stores those of the start cells, or the extraction loses the cell's nets.
proc eco_cell {name master} {
  set name [string map {[ \\[ ] \\]} $name]
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    error "eco11: no master $master"
  }
  if {[$::block findInst $name] ne "NULL"} {
    error "eco11: $name exists already"
  }
  lappend ::added [odb::dbInst_create $::block $cell $name]
}

proc eco_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "eco11: net $name exists already"
  }
  odb::dbNet_create $::block $name
}

proc eco_connect {name pin net_name} {
  set iterm [[$::block findInst $name] findITerm $pin]
  set net [find_net $net_name]
  $iterm connect $net
  dict set ::touched $net_name $net
}

proc eco_reconnect {name pin was net_name} {
  set iterm [[$::block findInst $name] findITerm $pin]
  set old [$iterm getNet]
  if {$old eq "NULL" || [$old getName] ne $was} {
    error "eco11: $name/$pin is not on $was"
  }
  $iterm disconnect
  dict set ::touched $was $old
  eco_connect $name $pin $net_name
}

source $out/edit.tcl
puts "eco11: [llength $added] cells added, [dict size $touched] nets with new pins"

# Placement
# A new cell starts at the mean of the cells that it connects to, over its
# data nets only, and is then legalized into the nearest free sites while
# every start cell is locked.
proc data_neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst} {
        lappend found $cell
      }
    }
  }
  return $found
}

set placed [dict create]
foreach pass {1 2 3 4 5 6 7 8} {
  foreach inst $added {
    set xs {}
    set ys {}
    foreach other [data_neighbours $inst] {
      set name [$other getName]
      if {[dict exists $start $name] || [dict exists $placed $name]} {
        lassign [$other getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
}
if {[dict size $placed] != [llength $added]} {
  error "eco11: [expr {[llength $added] - [dict size $placed]}] new cells connect to nothing placed"
}

set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

detailed_placement

# Clock of the new flops
# The plan hangs each new flop on the leaf net of a register of its array.
# Eleven more sinks on one leaf made that leaf 6 ps later than the rest of
# the tree, so each new flop moves to the nearest leaf of the same tap, with
# at most four new sinks a leaf.
proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set leaves [dict create]
foreach net [$block getNets] {
  if {[regexp {^clknet_leaf_\d+_(.+)$} [$net getName] -> tap]} {
    set driver [leaf_driver $net]
    if {$driver ne "NULL"} {
      dict lappend leaves $tap [list $net {*}[$driver getLocation]]
    }
  }
}

set new_sinks [dict create]
set moved_clocks 0
foreach inst $added {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} {
    continue
  }
  set net [$clock getNet]
  if {![regexp {^clknet_leaf_\d+_(.+)$} [$net getName] -> tap]} {
    error "eco11: [$inst getName] is clocked by [$net getName], not by a leaf net"
  }
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach leaf [dict get $leaves $tap] {
    lassign $leaf candidate dx dy
    if {[dict exists $new_sinks [$candidate getName]] && [dict get $new_sinks [$candidate getName]] >= 4} {
      continue
    }
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco11: no leaf of $tap has room for [$inst getName]"
  }
  if {$best ne $net} {
    $clock disconnect
    $clock connect $best
    dict set touched [$net getName] $net
    dict set touched [$best getName] $best
    incr moved_clocks
  }
  dict incr new_sinks [$best getName]
}
puts "eco11: $moved_clocks new flops moved to a nearer leaf of their tap"

# Repair of the new logic alone
# Start cells and start nets are held, so buffers and sizes go on new nets.
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[dict exists $start_nets [$net getName]] && [$net getSigType] in {SIGNAL CLOCK}} {
    $net setDoNotTouch 1
  }
}
estimate_parasitics -placement
repair_design
detailed_placement

# Routing
proc reroute_changed {} {
  set count 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start $name]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set ::touched [$net getName] $net
      }
    }
  }
  dict for {name net} $::touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr count
  }
  return $count
}

puts "eco11: [reroute_changed] nets routed again"
global_route -end_incremental
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
write_db $out/routed.odb
write_def $out/routed.def

set report [open $out/route_drc.rpt]
puts "eco11: DRC violations after detailed routing [regexp -all {violation type:} [read $report]]"
close $report

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] && [dict get $start $name] ne [$inst getLocation]} {
    incr moved
  }
}
puts "eco11: start cells moved $moved"
