# Spare cells for metal-only fixes, sourced by flow/place.tcl after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set distance $::env(SPARE_DISTANCE)

# Groups are placed for a reach 3 um short of the distance, because
# legalization spreads a group's cells over up to about 3 um.
set reach [expr {$distance - 3.0}]

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Cells of a group
# Each entry of SPARE_GROUP is MASTER:COUNT. The kind in an instance's name
# is the master's name up to its drive strength (NAND2x1 gives nand2).
set group_masters {}
set group_area 0.0
foreach entry $::env(SPARE_GROUP) {
  lassign [split $entry :] master_name count
  set master [$db findMaster $master_name]
  if {$master eq "NULL" || ![string is integer -strict $count] || $count < 1} {
    error "spares: SPARE_GROUP entry $entry names no cell of the views or no count"
  }
  if {![regexp {^([A-Z0-9]+)x} $master_name -> kind]} {
    error "spares: no kind in the cell name $master_name"
  }
  lappend group_masters [list [string tolower $kind] $master $count]
  set group_area [expr {$group_area + $count * [um [$master getWidth]] * [um [$master getHeight]]}]
}
set tie_kind ""
foreach entry $group_masters {
  if {[[lindex $entry 1] getType] eq "CORE_TIELOW"} {
    set tie_kind [lindex $entry 0]
  }
}
if {$tie_kind eq ""} {
  error "spares: SPARE_GROUP has no tie-low cell"
}

# Standard-cell points
# The core is sampled every 1 um. A point counts where it lies in a row and
# outside every macro with its halo. Groups go only to points that have
# counted points 2 um away on all four sides, so that a group has room.
set keep_outs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set grow [expr {$halo eq "NULL" ? {0 0 0 0} : [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]}]
    lappend keep_outs [list [expr {[$box xMin] - [lindex $grow 0]}] [expr {[$box yMin] - [lindex $grow 1]}] \
                         [expr {[$box xMax] + [lindex $grow 2]}] [expr {[$box yMax] + [lindex $grow 3]}]]
  }
}
set row_boxes [lmap row [$block getRows] {
  set box [$row getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
set core [$block getCoreArea]
set step $dbu
set counted [dict create]
for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
  set spans [lmap box $row_boxes {
    expr {[lindex $box 1] <= $y && $y < [lindex $box 3] ? [list [lindex $box 0] [lindex $box 2]] : [continue]}
  }]
  for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
    set inside 0
    foreach span $spans {
      if {[lindex $span 0] <= $x && $x < [lindex $span 1]} {
        set inside 1
        break
      }
    }
    foreach box $keep_outs {
      if {$inside && [lindex $box 0] <= $x && $x < [lindex $box 2] && [lindex $box 1] <= $y && $y < [lindex $box 3]} {
        set inside 0
      }
    }
    if {$inside} {
      dict set counted $x,$y 1
    }
  }
}
set points {}
set sites {}
set room [expr {2 * $step}]
foreach key [dict keys $counted] {
  lassign [split $key ,] x y
  lappend points [list [um $x] [um $y]]
  if {[dict exists $counted [expr {$x - $room}],$y] && [dict exists $counted [expr {$x + $room}],$y]
      && [dict exists $counted $x,[expr {$y - $room}]] && [dict exists $counted $x,[expr {$y + $room}]]} {
    lappend sites [list [um $x] [um $y]]
  }
}
if {[llength $sites] == 0} {
  error "spares: no standard-cell point in the core"
}

proc nearest_site {x y} {
  global sites
  set best {}
  set best_distance 1e12
  foreach site $sites {
    set d [expr {abs([lindex $site 0] - $x) + abs([lindex $site 1] - $y)}]
    if {$d < $best_distance} {
      set best $site
      set best_distance $d
    }
  }
  return $best
}

# Splitting by location
# Items are {x y}. A part is cut across the longer side of its box into two
# parts whose sizes follow the number of groups that each is to get.
proc split_by_place {items count} {
  if {$count <= 1 || [llength $items] <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$span_x > $span_y ? 0 : 1}] $items]
  set first [expr {$count / 2}]
  set cut [expr {[llength $sorted] * $first / $count}]
  return [concat [split_by_place [lrange $sorted 0 [expr {$cut - 1}]] $first] \
                 [split_by_place [lrange $sorted $cut end] [expr {$count - $first}]]]
}

# Groups among the logic
# Each unit gets one group for every SPARE_UNIT_AREA of its cells, at least
# one. Its cells are split by place into that many parts of equal count, and
# each part's group goes to the cell nearest the part's mean.
set targets {}
foreach pattern $::env(SPARE_UNITS) {
  set centres {}
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || ![string match $pattern [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    lappend centres [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  if {[llength $centres] == 0} {
    error "spares: no cell matches the unit $pattern of SPARE_UNITS"
  }
  set count [expr {max(1, int(round($area / $::env(SPARE_UNIT_AREA))))}]
  set part_index 0
  foreach part [split_by_place $centres $count] {
    set mean_x [expr {[tcl::mathop::+ 0.0 {*}[lmap item $part {lindex $item 0}]] / [llength $part]}]
    set mean_y [expr {[tcl::mathop::+ 0.0 {*}[lmap item $part {lindex $item 1}]] / [llength $part]}]
    set nearest [lindex [lsort -real -index 2 [lmap item $part {
      list {*}$item [expr {abs([lindex $item 0] - $mean_x) + abs([lindex $item 1] - $mean_y)}]
    }]] 0]
    incr part_index
    lappend targets [list [nearest_site {*}[lrange $nearest 0 1]] "$pattern, part $part_index of $count, [format %.0f $area] um2"]
  }
}
set unit_groups [llength $targets]

# Groups for the rest of the core
# While some standard-cell point lies beyond the reach of every group, the
# farthest such point is taken, and a group goes to the site within reach of
# it, on a 2 um grid, that reaches the most points still uncovered.
set gaps [lmap point $points {expr {1e12}}]
proc cover {target} {
  global points gaps
  lassign $target target_x target_y
  set index 0
  foreach point $points {
    set d [expr {abs([lindex $point 0] - $target_x) + abs([lindex $point 1] - $target_y)}]
    if {$d < [lindex $gaps $index]} {
      lset gaps $index $d
    }
    incr index
  }
}
foreach target $targets {
  cover [lindex $target 0]
}
set core_x [um [$core xMin]]
set core_y [um [$core yMin]]
while 1 {
  set farthest [lindex [lsort -real -decreasing -indices $gaps] 0]
  set gap [lindex $gaps $farthest]
  if {$gap <= $reach} {
    break
  }
  lassign [lindex $points $farthest] far_x far_y
  set open {}
  foreach point $points point_gap $gaps {
    lassign $point x y
    if {$point_gap > $reach && abs($x - $far_x) + abs($y - $far_y) <= 2 * $reach} {
      lappend open $point
    }
  }
  set best {}
  set best_count -1
  foreach site $sites {
    lassign $site x y
    if {abs($x - $far_x) + abs($y - $far_y) > $reach || int(round($x - $core_x)) % 2 || int(round($y - $core_y)) % 2} {
      continue
    }
    set count 0
    foreach point $open {
      if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) <= $reach} {
        incr count
      }
    }
    if {$count > $best_count} {
      set best $site
      set best_count $count
    }
  }
  if {$best eq ""} {
    set best [nearest_site $far_x $far_y]
  }
  lappend targets [list $best [format "rest of the core, for a point %.1f um from the groups before" $gap]]
  cover $best
  if {[lindex $gaps $farthest] >= $gap} {
    error "spares: the point [lindex $points $farthest] cannot be covered"
  }
}

set worst_gap [tcl::mathfunc::max {*}$gaps]

# Cells
# A group's cells start side by side in three rows around its point and
# are legalized by detailed placement with the rest. Every input is tied to
# the group's tie-low cell. Outputs stay open, and the flop's clock pin
# joins the core clock, so that the tree builder balances it with the other
# registers.
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set clock_net [[$block findBTerm clk] getNet]
set fixed_names {}
set tie_nets {}
set group 0
foreach target $targets {
  lassign $target point label
  lassign $point x y
  set instances {}
  foreach entry $group_masters {
    lassign $entry kind master count
    for {set index 0} {$index < $count} {incr index} {
      lappend instances [odb::dbInst_create $block $master "spare_g${group}_${kind}_$index"]
    }
  }

  # The detailed placer keeps cells out of a region unless they belong to
  # its group, so a group whose point lies in a region joins it.
  foreach region_group [$block getGroups] {
    set region [$region_group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      if {[$box xMin] <= $x * $dbu && $x * $dbu < [$box xMax] && [$box yMin] <= $y * $dbu && $y * $dbu < [$box yMax]} {
        foreach inst $instances {
          $region_group addInst $inst
        }
        append label ", in [$region getName]"
      }
    }
  }

  set row_width [expr {[tcl::mathop::+ 0.0 {*}[lmap inst $instances {um [[$inst getMaster] getWidth]}]] / 3}]
  set offset_x 0.0
  set row -1
  foreach inst $instances {
    $inst setLocation [expr {round(($x - $row_width / 2 + $offset_x) * $dbu)}] [expr {round(($y + $row * $row_height) * $dbu)}]
    $inst setPlacementStatus PLACED
    set offset_x [expr {$offset_x + [um [[$inst getMaster] getWidth]]}]
    if {$offset_x >= $row_width && $row < 1} {
      set offset_x 0.0
      incr row
    }
  }

  set tie_net [odb::dbNet_create $block "spare_g${group}_tie_low"]
  foreach iterm [[$block findInst "spare_g${group}_${tie_kind}_0"] getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $tie_net
    }
  }
  lappend tie_nets [$tie_net getName]
  set flops 0
  foreach inst $instances {
    set sequential 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm getSigType] eq "CLOCK"} {
        $iterm connect $clock_net
        set sequential 1
      } else {
        $iterm connect $tie_net
      }
    }
    if {$sequential} {
      incr flops
    } else {
      lappend fixed_names [$inst getName]
    }
  }
  puts [format "spares: group %2d at %6.1f %6.1f um, %d cells (%d flops), %.2f um2, %s" $group $x $y \
          [llength $instances] $flops $group_area $label]
  incr group
}

# Spare gates, tie cells and tie nets are kept from repair. The flops are
# left free, since the tree builder stops at a register that it may not touch.
set_dont_touch [get_cells $fixed_names]
set_dont_touch [get_nets $tie_nets]
puts [format "spares: %d groups (%d among the units, %d for the rest), %d cells, %.1f um2, every standard-cell point within %.1f um of a group's point" \
        $group $unit_groups [expr {$group - $unit_groups}] [expr {$group * [tcl::mathop::+ {*}[lmap entry $group_masters {lindex $entry 2}]]}] \
        [expr {$group * $group_area}] $worst_gap]
