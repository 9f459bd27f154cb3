# Stage figures: slack by clock and corner, and the clock's arrival window

proc slack_figures {stage kind clock corner} {
  set delay [expr {$kind eq "setup" ? "max" : "min"}]
  set worst [find_timing_paths -path_group $clock -corner $corner -path_delay $delay -sort_by_slack]
  if {[llength $worst] == 0} {
    error "$stage: clock $clock has no timed $kind path at $corner"
  }
  set failing [find_timing_paths -path_group $clock -corner $corner -path_delay $delay \
                 -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
  set tns [tcl::mathop::+ 0.0 {*}[lmap path $failing {get_property $path slack}]]
  puts [format "%s: %s WNS %s %s %.1f ps" $stage $kind $clock [string toupper $corner] \
          [get_property [lindex $worst 0] slack]]
  puts [format "%s: %s TNS %s %s %.1f ps" $stage $kind $clock [string toupper $corner] $tns]
  puts [format "%s: %s failing endpoints %s %s %d" $stage $kind $clock [string toupper $corner] \
          [llength $failing]]
}

# Earliest early and latest late arrival of the rising edge at the
# register and macro clock pins, derates included
proc clock_window {clock corner} {
  with_output_to_variable text [list report_clock_latency -clock $clock -corner $corner -digits 2]
  if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+)\s+latency} $text -> early late]} {
    error "no rise latency of $clock at $corner in: $text"
  }
  return [list $early $late]
}

proc report_figures {stage} {
  global block
  foreach clock {clk aclk} {
    slack_figures $stage setup $clock ss
  }
  foreach corner {ss ff} {
    foreach clock {clk aclk} {
      slack_figures $stage hold $clock $corner
    }
  }
  foreach corner {ss ff} {
    lassign [clock_window clk $corner] early late
    puts [format "%s: clk insertion %s %.1f ps" $stage [string toupper $corner] $late]
    puts [format "%s: clk skew with derates %s %.1f ps" $stage [string toupper $corner] [expr {$late - $early}]]
  }
  set area 0.0
  set count 0
  set slvt 0
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* $name]} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr count
    if {[string match *_SL $name]} {
      incr slvt
    }
  }
  puts [format "%s: standard cell area %.1f um2" $stage $area]
  puts [format "%s: instances %d" $stage $count]
  puts [format "%s: SLVT share %.1f%% (%d instances)" $stage [expr {100.0 * $slvt / $count}] $slvt]
  puts [format "%s: slew violations %d" $stage [sta::max_slew_violation_count]]
  puts [format "%s: capacitance violations %d" $stage [sta::max_capacitance_violation_count]]
  puts [format "%s: fanout violations %d" $stage [sta::max_fanout_violation_count]]
}
