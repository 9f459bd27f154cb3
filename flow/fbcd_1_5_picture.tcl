# Routed release 1.5 in OpenROAD's GUI: cells without their wires, the free
# spare cells in red, the spares that the ECO took in yellow, and the nets
# that it routed again in cyan

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(LAYOUT_DIR)/$::env(DESIGN).def
foreach control {"Nets/Power" "Nets/Ground" "Nets/Signal" "Nets/Clock" "Nets/Reset" "Nets/Scan"} {
  gui::set_display_controls $control visible false
}

# Taken spares and touched nets, from the edit list
set taken {}
set nets {}
set edit [open $::env(ECO_EDIT)]
foreach line [split [read $edit] \n] {
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] eq "spare"} {
    lappend taken [lindex $words 1]
    foreach word [lrange $words 2 end] {
      lappend nets [lindex [split $word =] 1]
    }
    regexp {^spare_g([0-9]+)_} [lindex $words 1] -> group
    lappend nets spare_g${group}_tie_low
  } elseif {[lindex $words 0] eq "move"} {
    lappend nets [lindex $words 2] [lindex $words 3]
  }
}
close $edit
if {[llength $taken] == 0} {
  error "picture: $::env(ECO_EDIT) names no spare"
}

set block [ord::get_db_block]
set free_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[lsearch -exact $taken $name] >= 0} {
    select -type Inst -name $name -highlight 1
  } elseif {[regexp {^spare_g[0-9]+_} $name]} {
    select -type Inst -name $name -highlight 4
    incr free_count
  }
}
set drawn 0
foreach name [lsort -unique $nets] {
  if {[$block findNet $name] eq "NULL"} {
    error "picture: no net $name"
  }
  select -type Net -name $name -highlight 2
  incr drawn
}
puts "picture: [llength $taken] spares taken, $free_count spare cells free, $drawn rerouted nets highlighted"

set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
  -resolution 0.2 $::env(LAYOUT_PICTURE)
exit
