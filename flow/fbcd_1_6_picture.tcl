# Routed release 1.6 in OpenROAD's GUI: cells without their wires, the free
# spare cells in red, the spares and rerouted nets of release 1.5's edit in
# yellow and cyan, and those of release 1.6's edit in two greens

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(LAYOUT_DIR)/$::env(DESIGN).def
foreach control {"Nets/Power" "Nets/Ground" "Nets/Signal" "Nets/Clock" "Nets/Reset" "Nets/Scan"} {
  gui::set_display_controls $control visible false
}

# Taken spares and touched nets of each edit list, in the order given
set block [ord::get_db_block]
set cell_colours {1 3}
set net_colours {2 5}
set all_taken {}
set edit_index 0
foreach edit_file $::env(ECO_EDITS) {
  set taken {}
  set nets {}
  set edit [open $edit_file]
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
    error "picture: $edit_file names no spare"
  }
  foreach name $taken {
    if {[$block findInst $name] eq "NULL"} {
      error "picture: no cell $name"
    }
    select -type Inst -name $name -highlight [lindex $cell_colours $edit_index]
  }
  foreach name [lsort -unique $nets] {
    if {[$block findNet $name] eq "NULL"} {
      error "picture: no net $name"
    }
    select -type Net -name $name -highlight [lindex $net_colours $edit_index]
  }
  puts "picture: $edit_file, [llength $taken] spares taken, [llength [lsort -unique $nets]] rerouted nets highlighted"
  set all_taken [concat $all_taken $taken]
  incr edit_index
}

set free_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^spare_g[0-9]+_} $name] && [lsearch -exact $all_taken $name] < 0} {
    select -type Inst -name $name -highlight 4
    incr free_count
  }
}
puts "picture: $free_count spare cells free"

set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
  -resolution 0.2 $::env(LAYOUT_PICTURE)
exit
