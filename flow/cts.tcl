# Clock trees of fbcd and timing repair at the slow and fast corners

define_corners ss ff
foreach lib $::env(LIB_FILES) {
  read_liberty -corner ss $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner ff $lib
}
read_db $::env(LAYOUT_DIR)/place.odb
read_sdc $::env(SDC_FILE)
read_sdc $::env(IMPLEMENTATION_SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The spine is routed on M6 and M7, so clock wires are estimated there.
set_wire_rc -clock -layers {M6 M7}

# Port buffers
# Each switching port gets a buffer of its own at the pin, so that the
# outside drive and load meet one known cell. Clock inputs and the test
# ports under case analysis are left out, and the latter keep the buffer
# tree that placement built for them.
buffer_ports -inputs -outputs

# The buffer behind rst_n was taken out again by the repairs below
# (run r10), which left the port meeting its synchronizer and the test
# bypass directly. The buffers behind both reset inputs are therefore kept
# out of repair.
foreach port_name {rst_n arst_n} {
  set loads [[[$block findBTerm $port_name] getNet] getITerms]
  if {[llength $loads] != 1 || ![regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    error "cts: the port $port_name has no buffer of its own"
  }
  set_dont_touch [get_cells [[[lindex $loads 0] getInst] getName]]
}
detailed_placement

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
puts "cts: clk drives [llength $registers] registers, [llength $gates] clock gates and [llength $macro_pins] macro clock pins"

# Macro clock pins off the tree
# They are hung on the register tree once it is built, so that the macros
# are balanced with the flops and not put on a tree of their own.
foreach iterm $macro_pins {
  $iterm disconnect
}

# Spine
# It runs from the clock pin down to mid-height and then west, with a tap
# about every CTS_TAP_PITCH of its length.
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
set placed_buffers {}
proc add_buffer {name master input_net x y} {
  global block dbu placed_buffers
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $block "${name}_out"]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  lappend placed_buffers $inst
  return $inst
}

# Sinks by tap
# Each register goes to its nearest tap, and each clock gate to the tap
# nearest its registers' centre. The gate hangs on the tap net, so that every
# sink sees exactly one gate below the spine. It is placed at its registers'
# centre, because a lane's gated registers can lie 45 um from the spine, and
# a one-drive gate at the tap then starts a tree far later than its
# neighbours'.
set tap_registers [lrepeat $tap_count {}]
set tap_gates [lrepeat $tap_count {}]
set tap_macros [lrepeat $tap_count {}]
foreach inst $registers {
  set tap [nearest_tap {*}[centre_of $inst]]
  lset tap_registers $tap [concat [lindex $tap_registers $tap] [list $inst]]
}
# A tap drives up to gate_tree_limit clock gates itself, and a gate up to
# twice as many registers without a tree of its own.
set gate_tree_limit 8
set gated_nets {}
set gated_registers [dict create]
set gate_places [dict create]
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
  set centre [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  set tap [nearest_tap {*}$centre]
  lset tap_gates $tap [concat [lindex $tap_gates $tap] [list $gate]]
  dict set gate_places [$gate getName] $centre
  puts [format "cts: clock gate %s drives %d registers around %.1f %.1f um, from tap %d" [$gate getName] $count \
          {*}$centre $tap]
  if {$count > $gate_tree_limit * 2} {
    lappend gated_nets [$gated_net getName]
  }
}
foreach iterm $macro_pins {
  set tap [nearest_tap {*}[centre_of [$iterm getInst]]]
  lset tap_macros $tap [concat [lindex $tap_macros $tap] [list $iterm]]
}

# Splitting by location
# Items are {name x y}. Each part larger than limit is halved across the
# longer side of its box, until every part holds at most limit items.
proc split_by_place {items limit} {
  set pending [list $items]
  set parts {}
  while {[llength $pending] > 0} {
    set part [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[llength $part] <= $limit} {
      lappend parts $part
      continue
    }
    set xs [lmap item $part {lindex $item 1}]
    set ys [lmap item $part {lindex $item 2}]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$span_x > $span_y ? 1 : 2}] $part]
    set half [expr {[llength $sorted] / 2}]
    lappend pending [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
  }
  return $parts
}

proc mean_place {items} {
  set sum_x 0.0
  set sum_y 0.0
  foreach item $items {
    set sum_x [expr {$sum_x + [lindex $item 1]}]
    set sum_y [expr {$sum_y + [lindex $item 2]}]
  }
  return [list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]]
}

# Spine and tap buffers
# At each tap a tap buffer drives the clock gates and a second buffer, whose
# net takes the ungated registers. A tap with more clock gates than a tap
# buffer can drive, such as the request queue's one gate for each entry,
# feeds them through a third buffer whose net gets a tree of its own. The
# branches are evened out below by padding.
set feed $root_net
set spine_nets [list [$root_net getName]]
set tap_buffers {}
set ungated_buffers {}
set ungated_nets {}
set gate_groups [dict create]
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
    lassign [dict get $gate_places [$gate getName]] gate_x gate_y
    $gate setLocation [expr {round($gate_x * $dbu)}] [expr {round($gate_y * $dbu)}]
    $gate setPlacementStatus PLACED
  }
  if {[llength [lindex $tap_gates $tap]] <= $gate_tree_limit} {
    foreach gate [lindex $tap_gates $tap] {
      [$gate findITerm CLK] disconnect
      [$gate findITerm CLK] connect $tap_net
    }
  } else {
    # Gate tree
    # The gates are split by location into groups of at most
    # CTS_GATE_GROUP, and the groups' buffers in turn into sections of half
    # as many, so that every buffer of a level drives alike. Section buffers
    # hang on one buffer beside the tap, and every gate sits three buffers
    # below it. The gates take the stronger CTS_GROUP_GATE, which drives
    # their few registers without a tree, so that the gated registers arrive
    # with the ungated ones.
    set gate_buffer [add_buffer "clk_gates_$tap" $spine_master $tap_net [expr {$x + 3.0}] $y]
    set group_gate_master [$db findMaster $::env(CTS_GROUP_GATE)]
    set gate_centres {}
    foreach gate [lindex $tap_gates $tap] {
      $gate swapMaster $group_gate_master
      lappend gate_centres [list $gate {*}[dict get $gate_places [$gate getName]]]
    }
    set group_centres {}
    set group 0
    foreach part [split_by_place $gate_centres $::env(CTS_GATE_GROUP)] {
      set group_buffer [add_buffer "clk_gates_${tap}_$group" $spine_master [output_net $gate_buffer] \
                          {*}[mean_place $part]]
      set group_gates [lmap entry $part {lindex $entry 0}]
      foreach gate $group_gates {
        [$gate findITerm CLK] disconnect
        [$gate findITerm CLK] connect [output_net $group_buffer]
      }
      dict lappend gate_groups $tap [list $group_buffer $group_gates]
      lappend group_centres [list $group_buffer {*}[mean_place $part]]
      incr group
    }
    set section 0
    foreach part [split_by_place $group_centres [expr {$::env(CTS_GATE_GROUP) / 2}]] {
      set section_buffer [add_buffer "clk_gates_${tap}_section_$section" $spine_master [output_net $gate_buffer] \
                            {*}[mean_place $part]]
      foreach entry $part {
        set input [[lindex $entry 0] findITerm A]
        $input disconnect
        $input connect [output_net $section_buffer]
      }
      incr section
    }
    puts [format "cts: tap %d feeds its %d clock gates through %d group buffers in %d sections" $tap \
            [llength [lindex $tap_gates $tap]] $group $section]
  }
  puts [format "cts: tap %d at %6.1f %6.1f um: %5d registers, %3d clock gates, %2d macro clock pins" \
          $tap $x $y [llength [lindex $tap_registers $tap]] [llength [lindex $tap_gates $tap]] \
          [llength [lindex $tap_macros $tap]]]
}
global_connect

# Spine wires
# Double width and double spacing on M6 and M7, where the trunk competes
# with the grid and the crossbar. The tap nets, which run out to the clock
# gates, get the rule too.
create_ndr -name clock_spine -width {M6:M7 *2} -spacing {M6:M7 *2}
foreach name [concat $spine_nets [lmap buffer $tap_buffers {[output_net $buffer] getName}]] {
  assign_ndr -ndr clock_spine -net $name
}

# Trees below the taps
# Every ungated tap net and every gated net of more than a few registers is
# listed; a gate drives a few registers directly. The fabric clock gets an
# ordinary tree of its own, from its pin on the east edge.
set aclk_net [[$block findBTerm aclk] getNet]
clock_tree_synthesis -clk_nets [concat $ungated_nets $gated_nets [list [$aclk_net getName]]] \
  -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_SPINE_BUFFER) \
  -max_skew $::env(CTS_MAX_SKEW)

set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc late_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc leaf_sinks {inst} {
  set sinks {}
  foreach load [[output_net $inst] getITerms] {
    set sink [$load getInst]
    if {![$load isOutputSignal] && [$load getSigType] in {SIGNAL CLOCK}
        && ![is_buffer $sink] && ![is_clock_gate $sink]} {
      lappend sinks $load
    }
  }
  return $sinks
}

# Leaf buffers of a tree: those that drive registers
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
    lappend leaves {*}[leaf_buffers [output_net $inst]]
    if {[llength [leaf_sinks $inst]] > 0} {
      lappend leaves $inst
    }
  }
  return $leaves
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}]
}

# Macro clock pins on the register tree
# Each macro gets a buffer of its own beside its clock pins, fed from the
# tree of its tap near the leaf buffer closest to the pins. A macro clock
# pin loads as much as fifty flops, so the buffer's size and the level it
# hangs from are chosen by trial, to bring the pins to the arrival of the
# flops on that leaf.
set macro_buffers {}
set macro_targets {}
set macro_feeds {}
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
    set feeds [list [[$nearest findITerm A] getNet]]
    set above [driver_of [lindex $feeds 0]]
    if {$above ne "NULL" && [is_buffer $above]} {
      lappend feeds [[$above findITerm A] getNet]
    }
    set buffer [add_buffer "clk_macro_[llength $macro_buffers]" $spine_master [lindex $feeds 0] $pin_x $pin_y]
    foreach iterm $pins {
      $iterm connect [output_net $buffer]
    }
    lappend macro_buffers $buffer
    lappend macro_targets [mean [lmap iterm [leaf_sinks $nearest] {late_arrival [pin_name $iterm]}]]
    lappend macro_feeds $feeds
  }
}
global_connect

proc macro_arrival {buffer} {
  set latest 0.0
  foreach iterm [[output_net $buffer] getITerms] {
    if {![$iterm isOutputSignal]} {
      set latest [expr {max($latest, [late_arrival [pin_name $iterm]])}]
    }
  }
  return $latest
}

set macro_choice [lrepeat [llength $macro_buffers] {}]
set macro_miss [lrepeat [llength $macro_buffers] 1e12]
foreach level {0 1} {
  foreach master_name $::env(CTS_BUFFERS) {
    set master [$db findMaster $master_name]
    foreach buffer $macro_buffers feeds $macro_feeds {
      set input [$buffer findITerm A]
      $input disconnect
      $input connect [lindex $feeds [expr {min($level, [llength $feeds] - 1)}]]
      $buffer swapMaster $master
    }
    estimate_parasitics -placement
    set index 0
    foreach buffer $macro_buffers target $macro_targets {
      set miss [expr {abs([macro_arrival $buffer] - $target)}]
      if {$miss < [lindex $macro_miss $index]} {
        lset macro_miss $index $miss
        lset macro_choice $index [list $level $master]
      }
      incr index
    }
  }
}
foreach buffer $macro_buffers feeds $macro_feeds choice $macro_choice miss $macro_miss {
  lassign $choice level master
  set input [$buffer findITerm A]
  $input disconnect
  $input connect [lindex $feeds [expr {min($level, [llength $feeds] - 1)}]]
  $buffer swapMaster $master
  puts [format "cts: %s drives %s from level %d, %.1f ps off its leaf" [$buffer getName] \
          [[[lindex [leaf_sinks $buffer] 0] getInst] getName] $level $miss]
}
estimate_parasitics -placement

# Padding
# Within a tap each branch is brought up to the latest one, and then each
# tap up to the latest tap, with spine buffers put ahead of the branch or
# the tap buffer, one round at a time.
proc ungated_pins {tap} {
  global tap_registers tap_macros
  set pins {}
  foreach inst [lindex $tap_registers $tap] {
    lappend pins "[$inst getName]/CLK"
  }
  foreach iterm [lindex $tap_macros $tap] {
    lappend pins [pin_name $iterm]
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
    set value [late_arrival $pin]
    if {$latest eq "" || $value > $latest} {
      set latest $value
    }
  }
  return $latest
}

proc report_taps {} {
  global tap_count
  for {set tap 0} {$tap < $tap_count} {incr tap} {
    set late [lsort -real -index 1 [lmap pin [tap_pins $tap] {list $pin [late_arrival $pin]}]]
    puts [format "cts: tap %d late arrival from %.1f ps (%s) to %.1f ps (%s)" $tap \
            [lindex $late 0 1] [lindex $late 0 0] [lindex $late end 1] [lindex $late end 0]]
  }
}

# Branches of a tap: the ungated one and one behind each clock gate, each
# with the cell and the clock input ahead of which it is padded. The gates
# behind a gate tree form one branch for each group buffer.
proc tap_branches {tap} {
  global ungated_buffers tap_gates gated_registers gate_groups
  set branches [list [list [lindex $ungated_buffers $tap] A [ungated_pins $tap]]]
  if {[dict exists $gate_groups $tap]} {
    foreach entry [dict get $gate_groups $tap] {
      lassign $entry group_buffer group_gates
      set pins {}
      foreach gate $group_gates {
        foreach inst [dict get $gated_registers [$gate getName]] {
          lappend pins "[$inst getName]/CLK"
        }
      }
      lappend branches [list $group_buffer A $pins]
    }
    return $branches
  }
  foreach gate [lindex $tap_gates $tap] {
    set pins [lmap inst [dict get $gated_registers [$gate getName]] {string cat [$inst getName] /CLK}]
    lappend branches [list $gate CLK $pins]
  }
  return $branches
}

proc pad_before {cell pin name} {
  global spine_master
  set input [$cell findITerm $pin]
  set box [$cell getBBox]
  set pad [add_buffer $name $spine_master [$input getNet] [um [$box xMin]] [um [$box yMin]]]
  $input disconnect
  $input connect [output_net $pad]
}

report_taps

# About the delay of one lightly loaded spine buffer at the slow corner
set pad_delay 15.0
set pads 0

# Each tap's target is fixed before its branches are padded, so that a pad
# that overshoots cannot make the others chase it.
set branch_targets {}
for {set tap 0} {$tap < $tap_count} {incr tap} {
  set values [lsearch -all -inline -not [lmap branch [tap_branches $tap] {latest [lindex $branch 2]}] {}]
  lappend branch_targets [tcl::mathfunc::max 0 {*}$values]
}
for {set round 0} {$round < 40} {incr round} {
  set added 0
  for {set tap 0} {$tap < $tap_count} {incr tap} {
    set index 0
    foreach branch [tap_branches $tap] {
      set value [latest [lindex $branch 2]]
      if {$value ne "" && [lindex $branch_targets $tap] - $value > $pad_delay / 2} {
        lassign $branch cell pin
        pad_before $cell $pin "clk_pad_branch_${tap}_${index}_$round"
        incr added
      }
      incr index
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
      pad_before [lindex $tap_buffers $tap] A "clk_pad_${tap}_$round"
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
puts [format "cts: %d padding buffers" $pads]
report_taps

# The hand-placed spine, tap, pad and macro buffers hold the balance found
# above, so repair may not size or remove them.
foreach inst $placed_buffers {
  set_dont_touch [get_cells [$inst getName]]
}
detailed_placement
check_placement -verbose

# Timing repair
# The constraints are read again with the tree built, so that the port
# delays count from the mean clock arrival at the registers. Setup is
# repaired at the slow corner first, then hold at both corners.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_sdc $::env(IMPLEMENTATION_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_connect

write_db $::env(LAYOUT_DIR)/cts.odb
write_def $::env(LAYOUT_DIR)/cts.def

# Figures
estimate_parasitics -placement

source [file join [file dirname [info script]] figures.tcl]

report_clock_latency -clock clk -corner ss
report_clock_skew -clock clk -corner ss
report_figures cts
