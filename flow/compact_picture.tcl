# Routed cells of the compact fbcd in OpenROAD's GUI, with the wires left
# out and the request queue's entries and clock gates highlighted

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(LAYOUT_DIR)/$::env(DESIGN).def
foreach control {"Nets/Power" "Nets/Ground" "Nets/Signal" "Nets/Clock" "Nets/Reset" "Nets/Scan"} {
  gui::set_display_controls $control visible false
}

set block [ord::get_db_block]
set queue 0
foreach inst [$block getInsts] {
  if {[regexp $::env(QUEUE_CELLS) [$inst getName]]} {
    select -type Inst -name [$inst getName] -highlight 0
    incr queue
  }
}
if {$queue == 0} {
  error "picture: no cell matches QUEUE_CELLS $::env(QUEUE_CELLS)"
}
puts "picture: $queue request-queue cells highlighted"

set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
  -resolution 0.2 $::env(LAYOUT_PICTURE)
exit
