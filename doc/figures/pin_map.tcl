# Draws pin_map.png in OpenROAD's GUI from the routed DEF: outline, macros and pin groups

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(LAYOUT_DIR)/$::env(DESIGN).def

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]

# Only the outline, the rows and the macros are drawn
foreach control {
  "Instances/StdCells/Buffers/Inverters/Timing opt." "Instances/StdCells/Buffers/Inverters/Netlist"
  "Instances/StdCells/Clock tree/Clock gate" "Instances/StdCells/Clock tree/Buffer/Inverter"
  "Instances/StdCells/Combinational" "Instances/StdCells/Sequential" "Instances/StdCells/Level shifter"
  "Instances/Physical/Fill cell" "Instances/Physical/Endcap" "Instances/Physical/Welltap"
  "Instances/Physical/Tie high/low" "Instances/Physical/Antenna" "Instances/Physical/Cover"
  "Instances/Physical/Other" "Instances/Pads/Input"
  "Nets/Signal" "Nets/Power" "Nets/Ground" "Nets/Clock" "Nets/Reset" "Nets/Scan" "Nets/Analog"
  "Blockages/Placement" "Blockages/Routing" "Tracks/Pref" "Tracks/Non Pref" "Misc/Regions"
  "Misc/Instances/Names" "Misc/Scale bar"
} {
  gui::set_display_controls $control visible false
}

# Macros, named by their unit
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set unit [lindex [split [$inst getName] ./] 0]
  add_label -position [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
    -anchor center -color black -size 11 $unit
}

# Pin groups
# A prefix that three or more ports share makes a group, and every other
# port stands alone. Each pin is marked in its group's colour.
set prefixes [dict create]
foreach bterm [$block getBTerms] {
  if {[regexp {^([a-z]+_)} [$bterm getName] -> prefix]} {
    dict incr prefixes $prefix
  }
}
set colors {yellow cyan magenta orange lime white}
set groups [dict create]
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set group $name
  if {[regexp {^([a-z]+_)} $name -> prefix] && [dict get $prefixes $prefix] >= 3} {
    set group $prefix
  }
  set box [$bterm getBBox]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  dict lappend groups $group [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                                   [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $layer]
}

set index 0
set labels {}
dict for {group pins} $groups {
  if {[llength $pins] >= 3} {
    set color [lindex $colors [expr {$index % [llength $colors]}]]
    incr index
  } else {
    set color white
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    lassign $pin x y layer
    add_label -position [list $x $y] -anchor center -color $color -size 11 "o"
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {$sum_x / [llength $pins]}]
  set y [expr {$sum_y / [llength $pins]}]
  set layers [join [lsort -unique [lmap pin $pins {lindex $pin 2}]] {, }]
  set distances [dict create west $x east [expr {$width - $x}] south $y north [expr {$height - $y}]]
  set edge [lindex [lsort -stride 2 -index 1 -real $distances] 0]
  if {[llength $pins] >= 3} {
    lappend labels [list $edge $x $y $color "$group ([llength $pins] on $layers)"]
    continue
  }

  # Ports that stand alone within 10 um of each other on one edge share a label.
  set shared 0
  for {set at 0} {$at < [llength $labels]} {incr at} {
    lassign [lindex $labels $at] other_edge other_x other_y other_color other_text
    if {$other_edge eq $edge && $other_color eq "white" && hypot($other_x - $x, $other_y - $y) < 10} {
      regsub {^(.*) \((.*)\)$} $other_text "\\1, $group (\\2)" text
      lset labels $at 4 $text
      set shared 1
      break
    }
  }
  if {!$shared} {
    lappend labels [list $edge $x $y $color "$group ($layers)"]
  }
}

foreach label $labels {
  lassign $label edge x y color text
  switch $edge {
    west  { add_label -position [list -2 $y] -anchor "right center" -color $color -size 14 $text }
    east  { add_label -position [list [expr {$width + 2}] $y] -anchor "left center" -color $color -size 14 $text }
    south { add_label -position [list $x -2] -anchor "top center" -color $color -size 14 $text }
    north { add_label -position [list $x [expr {$height + 2}]] -anchor "bottom center" -color $color -size 14 $text }
  }
}

# Title
add_label -position [list [expr {$width / 2}] [expr {$height + 10}]] -anchor "bottom center" -color white -size 16 \
  [format "%s pins, %.2f x %.2f um, layout of %s" $::env(DESIGN) $width $height $::env(PICTURE_RUN)]

save_image -area [list -45 -12 [expr {$width + 45}] [expr {$height + 18}]] -resolution 0.1 $::env(PICTURE)
