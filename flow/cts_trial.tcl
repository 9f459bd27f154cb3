# Trial clock tree of fbcd: a placed spine from the north-east corner, clock
# gates at its taps, and the tree builder below the taps

read_db $::env(LAYOUT_DIR)/place.odb
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_sdc $::env(SDC_FILE)
read_sdc $::env(IMPLEMENTATION_SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE)

# The spine is routed on M6 and M7, so clock wires are estimated there.
set_wire_rc -clock -layers {M6 M7}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc is_clock_gate {inst} {
  return [regexp {^ICG} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Sinks of a net, through buffers
proc sinks_of {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst] && [output_net $inst] ne "NULL"} {
      lappend sinks {*}[sinks_of [output_net $inst]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

set clock_port [$block findBTerm clk]
set root_net [$clock_port getNet]
set registers {}
set gates {}
set macro_pins {}
foreach iterm [sinks_of $root_net] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend macro_pins $iterm
  } elseif {[is_clock_gate $inst]} {
    lappend gates $inst
  } else {
    lappend registers $inst
  }
}
puts "cts_trial: clk drives [llength $registers] registers, [llength $gates] clock gates and [llength $macro_pins] macro clock pins"

# Macro clock pins off the tree
# They are hung on the register tree once it is built, so that the macros
# are balanced with the flops and not on a tree of their own.
foreach iterm $macro_pins {
  $iterm disconnect
}

# Spine
# It runs from the clock pin down to mid-height and then west, with a tap
# about every 40 um of its length.
set core [$block getCoreArea]
set pin_box [$clock_port getBBox]
set pin_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set pin_y [um [$core yMax]]
set spine_y [um [expr {([$core yMin] + [$core yMax]) / 2}]]
set spine_west [um [$core xMin]]
set down [expr {$pin_y - $spine_y}]
set length [expr {$down + $pin_x - $spine_west}]
set tap_count [expr {max(1, int(round($length / $::env(CTS_TAP_PITCH))))}]
set step [expr {$length / $tap_count}]

proc point_at {distance} {
  global pin_x pin_y spine_y down
  if {$distance <= $down} {
    return [list $pin_x [expr {$pin_y - $distance}]]
  }
  return [list [expr {$pin_x - ($distance - $down)}] $spine_y]
}

set taps {}
for {set tap 0} {$tap < $tap_count} {incr tap} {
  lappend taps [point_at [expr {($tap + 0.5) * $step}]]
}

proc nearest_tap {x y} {
  global taps
  set best 0
  set best_distance 1e12
  set index 0
  foreach point $taps {
    lassign $point tap_x tap_y
    set distance [expr {hypot($x - $tap_x, $y - $tap_y)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

set spine_master [$db findMaster $::env(CTS_SPINE_BUFFER)]
proc add_buffer {name master input_net x y} {
  global block dbu
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $block "${name}_out"]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Sinks by tap
# Each register goes to its nearest tap, and each clock gate to the tap
# nearest its registers' centre. The gate is moved to the tap, so that every
# sink sees exactly one gate below the spine.
set tap_registers [lrepeat $tap_count {}]
set tap_gates [lrepeat $tap_count {}]
set tap_macros [lrepeat $tap_count {}]
foreach inst $registers {
  set tap [nearest_tap {*}[centre_of $inst]]
  lset tap_registers $tap [concat [lindex $tap_registers $tap] [list $inst]]
}
set gated_nets {}
set gated_registers [dict create]
foreach gate $gates {
  set gated_net [output_net $gate]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [sinks_of $gated_net] {
    lassign [centre_of [$iterm getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
    dict lappend gated_registers [$gate getName] [$iterm getInst]
  }
  if {$count == 0} {
    lassign [centre_of $gate] sum_x sum_y
    set count 1
  }
  set tap [nearest_tap [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  lset tap_gates $tap [concat [lindex $tap_gates $tap] [list $gate]]
  lappend gated_nets [$gated_net getName]
}
foreach iterm $macro_pins {
  set tap [nearest_tap {*}[centre_of [$iterm getInst]]]
  lset tap_macros $tap [concat [lindex $tap_macros $tap] [list $iterm]]
}

# Spine and tap buffers
# At each tap a tap buffer drives the clock gates, which sit beside it, and
# a second buffer whose net takes the ungated registers. The two branches
# are evened out below by padding the ungated one.
set feed $root_net
set tap_buffers {}
set ungated_buffers {}
set ungated_nets {}
set spine_nets {}
for {set tap 0} {$tap < $tap_count} {incr tap} {
  lassign [lindex $taps $tap] x y
  set spine [add_buffer "clk_spine_$tap" $spine_master $feed $x $y]
  set feed [output_net $spine]
  lappend spine_nets [$feed getName]
  set tap_buffer [add_buffer "clk_tap_$tap" $spine_master $feed [expr {$x + 1.0}] $y]
  set tap_net [output_net $tap_buffer]
  lappend tap_buffers $tap_buffer
  set ungated_buffer [add_buffer "clk_ungated_$tap" $spine_master $tap_net [expr {$x + 2.0}] $y]
  set ungated_net [output_net $ungated_buffer]
  lappend ungated_buffers $ungated_buffer
  lappend ungated_nets [$ungated_net getName]
  foreach inst [lindex $tap_registers $tap] {
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect $ungated_net
  }
  foreach gate [lindex $tap_gates $tap] {
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $tap_net
    $gate setLocation [expr {round(($x + 3.0) * $dbu)}] [expr {round($y * $dbu)}]
    $gate setPlacementStatus PLACED
  }
  puts [format "cts_trial: tap %d at %6.1f %6.1f um: %5d registers, %3d clock gates, %2d macro clock pins" \
          $tap $x $y [llength [lindex $tap_registers $tap]] [llength [lindex $tap_gates $tap]] \
          [llength [lindex $tap_macros $tap]]]
}
global_connect

# Spine wires
# Double width and double spacing on M6 and M7, where the trunk competes
# with the grid and the crossbar.
create_ndr -name clock_spine -width {M6:M7 *2} -spacing {M6:M7 *2}
foreach name $spine_nets {
  assign_ndr -ndr clock_spine -net $name
}

# Tree below the taps
# Every ungated tap net and every gated net is listed. The fabric clock gets an
# ordinary tree of its own near the east edge.
set aclk_net [[$block findBTerm aclk] getNet]
clock_tree_synthesis -clk_nets [concat $ungated_nets $gated_nets [list [$aclk_net getName]]] \
  -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_SPINE_BUFFER) \
  -max_skew $::env(CTS_MAX_SKEW)

# Macro clock pins on the register tree
# Each macro gets a leaf buffer of its own, a copy of the nearest leaf
# buffer of its tap's ungated tree on the same input net, so that it sits at
# the depth of the flops around it.
proc leaf_buffers {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set inst [$iterm getInst]
    if {![is_buffer $inst]} {
      continue
    }
    set below [leaf_buffers [output_net $inst]]
    if {[llength $below] > 0} {
      lappend leaves {*}$below
      continue
    }
    foreach load [[output_net $inst] getITerms] {
      set sink [$load getInst]
      if {![$load isOutputSignal] && ![is_buffer $sink] && ![is_clock_gate $sink]} {
        lappend leaves $inst
        break
      }
    }
  }
  return $leaves
}

set macro_buffers 0
for {set tap 0} {$tap < $tap_count} {incr tap} {
  set leaves [leaf_buffers [$block findNet [lindex $ungated_nets $tap]]]
  set pins_of [dict create]
  foreach iterm [lindex $tap_macros $tap] {
    dict lappend pins_of [[$iterm getInst] getName] $iterm
  }
  dict for {macro_name pins} $pins_of {
    set box [[lindex $pins 0] getBBox]
    set pin_x [um [$box xMin]]
    set pin_y [um [$box yMin]]
    set nearest [lindex $ungated_buffers $tap]
    set best_distance 1e12
    foreach leaf $leaves {
      lassign [centre_of $leaf] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set nearest $leaf
        set best_distance $distance
      }
    }
    set buffer [add_buffer "clk_macro_$macro_buffers" [$nearest getMaster] \
                  [[$nearest findITerm A] getNet] $pin_x $pin_y]
    foreach iterm $pins {
      $iterm connect [output_net $buffer]
    }
    incr macro_buffers
  }
}
global_connect

# Padding
# Within a tap the ungated branch is brought up to the gated one, and each
# tap up to the latest tap, with spine buffers put ahead of the branch or
# the tap buffer, one round at a time.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc ungated_pins {tap} {
  global tap_registers tap_macros
  set pins {}
  foreach inst [lindex $tap_registers $tap] {
    lappend pins "[$inst getName]/CLK"
  }
  foreach iterm [lindex $tap_macros $tap] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $pins
}

proc gated_pins {tap} {
  global tap_gates gated_registers
  set pins {}
  foreach gate [lindex $tap_gates $tap] {
    foreach inst [dict get $gated_registers [$gate getName]] {
      lappend pins "[$inst getName]/CLK"
    }
  }
  return $pins
}

proc tap_pins {tap} {
  return [concat [ungated_pins $tap] [gated_pins $tap]]
}

proc latest {pins} {
  set latest ""
  foreach pin $pins {
    set value [get_property [get_pins $pin] arrival_max_rise]
    if {$latest eq "" || $value > $latest} {
      set latest $value
    }
  }
  return $latest
}

proc pad_before {buffer name} {
  global spine_master
  set input [$buffer findITerm A]
  set box [$buffer getBBox]
  set pad [add_buffer $name $spine_master [$input getNet] [um [$box xMin]] [um [$box yMin]]]
  $input disconnect
  $input connect [output_net $pad]
}

# About the delay of one lightly loaded spine buffer at the slow corner
set pad_delay 15.0
set pads 0
for {set round 0} {$round < 40} {incr round} {
  set added 0
  for {set tap 0} {$tap < $tap_count} {incr tap} {
    set ungated [latest [ungated_pins $tap]]
    set gated [latest [gated_pins $tap]]
    if {$ungated ne "" && $gated ne "" && $gated - $ungated > $pad_delay / 2} {
      pad_before [lindex $ungated_buffers $tap] "clk_pad_ungated_${tap}_$round"
      incr added
    }
  }
  if {$added == 0} {
    break
  }
  incr pads $added
  estimate_parasitics -placement
}

# The target is fixed before the taps are padded, so that it cannot creep.
set tap_latest {}
for {set tap 0} {$tap < $tap_count} {incr tap} {
  lappend tap_latest [latest [tap_pins $tap]]
}
set target [tcl::mathfunc::max {*}[lmap value $tap_latest {expr {$value eq "" ? 0 : $value}}]]
for {set round 0} {$round < 40} {incr round} {
  set added 0
  for {set tap 0} {$tap < $tap_count} {incr tap} {
    set value [latest [tap_pins $tap]]
    if {$value ne "" && $target - $value > $pad_delay / 2} {
      pad_before [lindex $tap_buffers $tap] "clk_pad_${tap}_$round"
      incr added
    }
  }
  if {$added == 0} {
    break
  }
  incr pads $added
  estimate_parasitics -placement
}
global_connect
puts [format "cts_trial: %d padding buffers" $pads]

detailed_placement
check_placement -verbose
global_connect

write_db $::env(LAYOUT_DIR)/cts_trial.odb
write_def $::env(LAYOUT_DIR)/cts_trial.def

# Insertion delay and skew at the slow corner
# The constraints are read again with the tree built, so that the port delays
# count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_sdc $::env(IMPLEMENTATION_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set report [open $::env(LAYOUT_DIR)/cts_trial.rpt w]
puts $report "# Trial clock tree of clk at the slow corner, from placement estimates (ps)"
puts $report [format "%-4s %7s %7s %6s %8s %8s %8s" tap x y sinks earliest latest spread]
set all_late {}
set all_early {}
for {set tap 0} {$tap < $tap_count} {incr tap} {
  set pins [tap_pins $tap]
  if {[llength $pins] == 0} {
    continue
  }
  set late {}
  set early {}
  foreach pin $pins {
    lappend late [get_property [get_pins $pin] arrival_max_rise]
    lappend early [get_property [get_pins $pin] arrival_min_rise]
  }
  lappend all_late {*}$late
  lappend all_early {*}$early
  set late [lsort -real $late]
  lassign [lindex $taps $tap] x y
  puts $report [format "%-4d %7.1f %7.1f %6d %8.1f %8.1f %8.1f" $tap $x $y [llength $pins] \
                  [lindex $late 0] [lindex $late end] [expr {[lindex $late end] - [lindex $late 0]}]]
}
set all_late [lsort -real $all_late]
set all_early [lsort -real $all_early]
set insertion [lindex $all_late end]
set nominal_skew [expr {$insertion - [lindex $all_late 0]}]
set window [expr {$insertion - [lindex $all_early 0]}]
puts $report [format "insertion %.1f ps (limit 350), skew %.1f ps (limit 80), with early and late derates %.1f ps, over %d clock pins" \
                $insertion $nominal_skew $window [llength $all_late]]
close $report
puts [format "cts_trial: insertion %.1f ps, skew %.1f ps, %.1f ps with derates, over %d register and macro clock pins" \
        $insertion $nominal_skew $window [llength $all_late]]

report_clock_latency -clock clk
report_clock_skew -clock clk

# Timing behind the trial tree, clock gates at the taps included
foreach clock [all_clocks] {
  set name [get_name $clock]
  set worst [lindex [find_timing_paths -path_group $name -sort_by_slack -group_path_count 1] 0]
  if {$worst ne ""} {
    puts [format "cts_trial: clock %-5s WNS %8.1f ps at %s" $name [get_property $worst slack] \
            [get_full_name [get_property $worst endpoint]]]
  }
}
set enables [lmap gate $gates {get_pins "[$gate getName]/ENA"}]
if {[llength $enables] > 0} {
  set gating [lindex [find_timing_paths -to $enables -sort_by_slack] 0]
  puts [format "cts_trial: clock gate enables, worst slack %.1f ps at %s" [get_property $gating slack] \
          [get_full_name [get_property $gating endpoint]]]
}
