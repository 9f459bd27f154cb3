# Routed cells of the 1,000 MHz grade in OpenROAD's GUI, with the wires left
# out and the units that the grade's RTL changed highlighted, one colour each:
# the fetch unit, the dispatcher, the lanes' unpackers and the fabric side

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(LAYOUT_DIR)/$::env(DESIGN).def
foreach control {"Nets/Power" "Nets/Ground" "Nets/Signal" "Nets/Clock" "Nets/Reset" "Nets/Scan"} {
  gui::set_display_controls $control visible false
}

set units {
  fetch      {^u_fetch\.}
  dispatcher {^u_dispatch\.}
  unpackers  {^gen_lane\\\[[0-9]\\\]\.u_lane\.u_unpack\.}
  fabric     {^u_axi\.}
}
set counts [dict create]
foreach {unit pattern} $units {
  dict set counts $unit 0
}

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set group 0
  foreach {unit pattern} $units {
    if {[regexp $pattern [$inst getName]]} {
      select -type Inst -name [$inst getName] -highlight $group
      dict incr counts $unit
      break
    }
    incr group
  }
}
foreach {unit pattern} $units {
  if {[dict get $counts $unit] == 0} {
    error "picture: no cell of the $unit matches $pattern"
  }
  puts "picture: [dict get $counts $unit] cells of the $unit highlighted"
}

set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
  -resolution 0.2 $::env(LAYOUT_PICTURE)
exit
