# Release 1.5 on release 1.4's routed fbcd: the edit of eco/fence_edit.txt,
# made by rewiring spare cells, with only the touched nets routed again

define_corners ss ff
foreach lib $::env(LIB_FILES) {
  read_liberty -corner ss $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner ff $lib
}
read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_sdc $::env(IMPLEMENTATION_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(ECO_DIR)
source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_LAYER_ADJUSTMENT)

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc fail {message} {
  error "spare_eco: $message"
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    fail "no net $name"
  }
  return $net
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    fail "no cell $name"
  }
  return $inst
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Edit list
# Lines are "spare CELL PIN=NET ..." and "move CELL/PIN OLD NEW". A spare's
# group is the N of spare_g<N>_, and the spares of one group form a part.
set edit_file [open $::env(ECO_EDIT)]
set spares {}
set moves {}
set line_number 0
foreach line [split [read $edit_file] \n] {
  incr line_number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  switch [lindex $words 0] {
    spare {
      set pins {}
      foreach word [lrange $words 2 end] {
        if {![regexp {^([A-Z][A-Z0-9]*)=(\S+)$} $word -> pin net]} {
          fail "line $line_number: $word is not PIN=NET"
        }
        lappend pins $pin $net
      }
      if {![regexp {^spare_g(\d+)_([a-z0-9]+)_\d+$} [lindex $words 1] -> group kind]} {
        fail "line $line_number: [lindex $words 1] is not a spare's name"
      }
      lappend spares [list [lindex $words 1] $group $kind $pins]
    }
    move {
      if {[llength $words] != 4 || ![regexp {^(.+)/([A-Z0-9]+)$} [lindex $words 1] -> cell pin]} {
        fail "line $line_number: a move is CELL/PIN OLD NEW"
      }
      lappend moves [list $cell $pin [lindex $words 2] [lindex $words 3]]
    }
    default {
      fail "line $line_number: unknown entry [lindex $words 0]"
    }
  }
}
close $edit_file
if {[llength $spares] == 0} {
  fail "the edit list names no spare"
}

# Nets before the edit
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}

# Free spares of the database
# A spare is free while every input is on its group's tie net and no
# output has a net.
proc spare_free {inst} {
  regexp {^spare_g(\d+)_} [$inst getName] -> group
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        return 0
      }
    } elseif {[$iterm getSigType] ne "CLOCK" && ($net eq "NULL" || [$net getName] ne "spare_g${group}_tie_low")} {
      return 0
    }
  }
  return 1
}

set free [dict create]
set group_cells [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_g(\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> group kind]} {
    dict lappend group_cells $group $inst
    if {[spare_free $inst]} {
      dict lappend free $group,$kind $inst
    }
  }
}
puts "spare_eco: [dict size $group_cells] spare groups in the start database"

# Choice of group
# For each part the groups that have its kinds free are ranked by the sum,
# over the start nets that the part joins, of the distance along x plus y
# from the group's centre to the net's nearest pin. The list must name the
# first.
set parts [dict create]
foreach spare $spares {
  lassign $spare name group kind pins
  dict lappend parts $group $spare
}

proc nearest_pin {net x y} {
  set best 1e12
  foreach iterm [$net getITerms] {
    lassign [centre [$iterm getInst]] px py
    set best [expr {min($best, abs($px - $x) + abs($py - $y))}]
  }
  return $best
}

dict for {group part} $parts {
  set kinds [dict create]
  set joined [dict create]
  foreach spare $part {
    lassign $spare name - kind pins
    dict incr kinds $kind
    foreach {pin net} $pins {
      if {[dict exists $start_nets $net]} {
        dict set joined $net 1
      }
    }
  }
  set ranking {}
  dict for {candidate cells} $group_cells {
    set enough 1
    dict for {kind count} $kinds {
      if {![dict exists $free $candidate,$kind] || [llength [dict get $free $candidate,$kind]] < $count} {
        set enough 0
      }
    }
    if {!$enough} {
      continue
    }
    set xs [lmap inst $cells {lindex [centre $inst] 0}]
    set ys [lmap inst $cells {lindex [centre $inst] 1}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set sum 0.0
    foreach net [dict keys $joined] {
      set sum [expr {$sum + [nearest_pin [find_net $net] $x $y]}]
    }
    lappend ranking [list $candidate $sum $x $y]
  }
  set ranking [lsort -real -index 1 $ranking]
  puts "spare_eco: [llength $ranking] groups have the cells of group $group's part free"
  if {[llength $ranking] == 0} {
    fail "no group has the cells of group $group's part free ([dict keys $kinds])"
  }
  foreach entry [lrange $ranking 0 2] {
    lassign $entry candidate sum x y
    puts [format "spare_eco: part of group %s: group %s at %.1f %.1f um, %.1f um to the nets %s" \
            $group $candidate $x $y $sum [join [dict keys $joined] {, }]]
  }
  if {[lindex $ranking 0 0] ne $group} {
    fail "the list takes group $group, but group [lindex $ranking 0 0] is the nearest with the cells free"
  }
}

# Slack before the edit, on release 1.4's own parasitics
read_spef $::env(ECO_START_SPEF)

proc changed_pins {} {
  set pins {}
  foreach spare $::spares {
    lassign $spare name - - connections
    foreach {pin net} $connections {
      lappend pins $name/$pin
    }
  }
  foreach move $::moves {
    lassign $move cell pin
    lappend pins $cell/$pin
  }
  return $pins
}

proc report_changed {when} {
  foreach move $::moves {
    lassign $move cell pin
    foreach corner {ss ff} {
      foreach delay {max min} {
        set path [lindex [find_timing_paths -through [get_pins $cell/$pin] -corner $corner -path_delay $delay] 0]
        if {$path eq ""} {
          fail "no timed path through $cell/$pin at $corner"
        }
        puts [format "spare_eco: %s, %s %s through %s/%s: slack %.1f ps, from %s to %s" $when \
                [expr {$delay eq "max" ? "setup" : "hold"}] [string toupper $corner] $cell $pin \
                [get_property $path slack] [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]]]
      }
    }
  }
}
report_changed before

# Edit
# The touched nets are routed again on the edit's layers alone, which the
# global router takes when the incremental run starts.
set_routing_layers -signal $::env(ECO_MIN_LAYER)-$::env(ECO_MAX_LAYER)
set_global_routing_layer_adjustment $::env(ECO_BLOCKED_LAYERS) 1.0
global_route -start_incremental
set touched [dict create]
set new_nets {}

proc net_for {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    lappend ::new_nets $name
  }
  dict set ::touched $name $net
  return $net
}

foreach spare $spares {
  lassign $spare name group kind pins
  set inst [find_inst $name]
  if {![spare_free $inst]} {
    fail "$name is not free"
  }
  $inst setDoNotTouch 0
  set tie [find_net spare_g${group}_tie_low]
  $tie setDoNotTouch 0
  dict set touched [$tie getName] $tie
  set wanted [dict create {*}$pins]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $wanted $pin]} {
      fail "the list leaves $name/$pin unconnected"
    }
    if {[$iterm isInputSignal]} {
      $iterm disconnect
    }
    $iterm connect [net_for [dict get $wanted $pin]]
    dict unset wanted $pin
  }
  if {[dict size $wanted]} {
    fail "$name has no pin [dict keys $wanted]"
  }
}

foreach move $moves {
  lassign $move cell pin old new
  set iterm [[find_inst $cell] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $old} {
    fail "$cell/$pin is not on $old"
  }
  dict set touched $old [$iterm getNet]
  $iterm disconnect
  $iterm connect [net_for $new]
}

# Every new net has one driver and a load.
foreach name $new_nets {
  set drivers 0
  set loads 0
  foreach iterm [[find_net $name] getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1 || $loads < 1} {
    fail "new net $name has $drivers drivers and $loads loads"
  }
}
puts "spare_eco: [llength $spares] spares taken, [llength $moves] loads moved, [llength $new_nets] new nets"

# Routing of the touched nets alone
# Their wires are taken out and routed again on the edit's layers. The
# router keeps every other net's wires.
foreach name [lsort [dict keys $touched]] {
  set net [dict get $touched $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "spare_eco: [dict size $touched] nets routed again: [join [lsort [dict keys $touched]] {, }]"
global_route -end_incremental
set_thread_count $::env(ROUTE_THREADS)
# The detailed router gets the flow's whole range, since a narrower one
# makes it take up every wire above it; the touched nets follow their
# global routes on the edit's layers.
detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

set report [open $out/route_drc.rpt]
puts "spare_eco: DRC violations after detailed routing [regexp -all {violation type:} [read $report]]"
close $report

foreach name [lsort [dict keys $touched]] {
  set net [dict get $touched $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] > 1} {
      fail "net $name has no wire after routing"
    }
    puts "spare_eco: route $name has no pins left to join"
    continue
  }
  puts [format "spare_eco: route %s %.1f um, %d pins" $name [um [$wire getLength]] [llength [$net getITerms]]]
}

write_db $out/eco.odb
write_def $out/$::env(DESIGN).def

# Slack after the edit, on the extracted parasitics of the DEF that
# sign-off reads
set ::env(EXTRACT_DEF) $out/$::env(DESIGN).def
set ::env(EXTRACT_SPEF) $out/eco.spef
exec {*}$::env(EXTRACT_COMMAND) >& $out/extract.log
read_spef $out/eco.spef
report_changed after

source [file join [file dirname [info script]] figures.tcl]
report_figures spare_eco
