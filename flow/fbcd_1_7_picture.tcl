# Routed cells of release 1.7 in OpenROAD's GUI, with the wires left out, the
# units that its RTL changes highlighted and the spare cells in red

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(LAYOUT_DIR)/$::env(DESIGN).def
foreach control {"Nets/Power" "Nets/Ground" "Nets/Signal" "Nets/Clock" "Nets/Reset" "Nets/Scan"} {
  gui::set_display_controls $control visible false
}

# Highlight groups 1 to 4 are OpenROAD's yellow, cyan, magenta and red. The
# dispatcher, the fetch unit and the spares keep their colours of release
# 1.4's picture.
set units {
  dispatcher {^u_dispatch\.}             1
  fetch      {^u_fetch\.}                2
  lanes      {^gen_lane\\\[[0-9]\\\]\.}  3
  spare      {^spare_g[0-9]+_}           4
}
set counts [dict create]
foreach {unit pattern colour} $units {
  dict set counts $unit 0
}

set block [ord::get_db_block]
set spare_groups [dict create]
set lane_numbers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  foreach {unit pattern colour} $units {
    if {[regexp $pattern $name]} {
      select -type Inst -name $name -highlight $colour
      dict incr counts $unit
      if {$unit eq "spare"} {
        dict set spare_groups [lindex [split $name _] 1] 1
      } elseif {$unit eq "lanes"} {
        regexp {^gen_lane\\\[([0-9])\\\]} $name -> lane
        dict set lane_numbers $lane 1
      }
      break
    }
  }
}
foreach {unit pattern colour} $units {
  if {[dict get $counts $unit] == 0} {
    error "picture: no cell of the $unit matches $pattern"
  }
}
puts "picture: [dict get $counts dispatcher] cells of the dispatcher highlighted"
puts "picture: [dict get $counts fetch] cells of the fetch unit highlighted"
puts "picture: [dict get $counts lanes] cells of [dict size $lane_numbers] lanes highlighted"
puts "picture: [dict get $counts spare] spare cells in [dict size $spare_groups] groups highlighted"

set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
  -resolution 0.2 $::env(LAYOUT_PICTURE)
exit
