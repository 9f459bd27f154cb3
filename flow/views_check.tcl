# Port timing of fbcd at one corner, from the routed block or from its views under a parent

set figures [open $::env(FIGURES) w]

switch $::env(SOURCE) {
  block {
    foreach lib $::env(LIB_FILES) {
      read_liberty $lib
    }
    read_db $::env(DATABASE)
    read_spef $::env(SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(VIEWS_SDC)
    set_propagated_clock [all_clocks]
  }

  model {
    # The timer alone has no LEF reader, so only the router's tool reads the
    # abstract.
    if {[info exists ::env(BLOCK_LEF)]} {
      read_lef $::env(TECH_LEF)
      read_lef $::env(BLOCK_LEF)
    }
    read_liberty $::env(MODEL_LIB)
    read_verilog $::env(PARENT_NETLIST)
    link_design $::env(PARENT_TOP)
    read_sdc $::env(PARENT_SDC)

    set instances [get_cells *]
    if {[llength $instances] != 1} {
      error "views check: the parent holds [llength $instances] instances, not one"
    }
    set cell [get_lib_cells -of_objects $instances]
    puts "views check: [get_full_name $instances] is [get_name $cell] of [get_name [get_property $cell library]]"
    if {[info exists ::env(BLOCK_LEF)]} {
      set master [[[ord::get_db_block] findInst [get_full_name $instances]] getMaster]
      if {![$master isBlock]} {
        error "views check: [$master getName] is no block in the LEF"
      }
      puts [format "views check: its LEF macro %s is %.3f x %.3f um with %d pins" [$master getName] \
              [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] \
              [llength [$master getMTerms]]]
    }
  }

  default {
    error "views check: unknown source $::env(SOURCE)"
  }
}

# Figures at each port
# Times count from the clock edge at the port of its clock. An input's
# setup is how long before the capturing edge it must arrive, and its hold
# how long after the launching edge it must stay. An output's delays are
# its latest and earliest arrival. Uncertainty is included, so both sides
# must give the same.
proc worst_path {port delay} {
  if {[get_property $port direction] eq "input"} {
    set ends [find_timing_paths -from $port -path_delay $delay]
  } else {
    set ends [find_timing_paths -to $port -path_delay $delay]
  }
  set worst ""
  foreach end $ends {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  return $worst
}

set timed 0
set ports [get_ports $::env(PORTS)]
foreach port $ports {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  foreach delay {max min} {
    set end [worst_path $port $delay]
    if {$end eq ""} {
      puts $figures "$name\t$direction\t$delay\t-\t-"
      continue
    }
    set points [get_property $end points]
    set slack [get_property $end slack]
    set clock [get_property $end endpoint_clock]
    if {$direction eq "input"} {
      set arrival [get_property [lindex $points 0] arrival]
      if {$delay eq "max"} {
        set figure [expr {[get_property $clock period] - $arrival - $slack}]
      } else {
        set figure [expr {$arrival - $slack}]
      }
    } else {
      set figure [get_property [lindex $points end] arrival]
    }
    puts $figures [format "%s\t%s\t%s\t%s\t%.2f" $name $direction $delay [get_name $clock] $figure]
    incr timed
  }
}
close $figures
puts "views check: $timed figures of [llength $ports] ports written"
