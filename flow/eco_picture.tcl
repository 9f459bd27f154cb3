# Release 1.1's routed cells in OpenROAD's GUI, with the wires left out and
# the cells that the functional ECO added highlighted

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_DIR)/$::env(DESIGN).def
foreach control {"Nets/Power" "Nets/Ground" "Nets/Signal" "Nets/Clock" "Nets/Reset" "Nets/Scan"} {
  gui::set_display_controls $control visible false
}

set block [ord::get_db_block]
set start [dict create]
set names [open $::env(ECO_DIR)/start_cells.txt]
foreach name [split [read -nonewline $names] \n] {
  dict set start $name 1
}
close $names
set added 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $start [$inst getName]] || [$master isFiller] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  select -type Inst -name [$inst getName] -highlight 0
  incr added
}
puts "picture: $added added cells highlighted"

set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
  -resolution 0.12 $::env(LAYOUT_PICTURE)
exit
