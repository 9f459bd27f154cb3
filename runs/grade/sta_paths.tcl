# Full reports of chosen paths, one for each unit, at SS

source [file join [file dirname [info script]] read_layout.tcl]

set excerpt $::env(EXCERPT)
set file [open $excerpt w]
set layout [expr {[info exists ::env(DEF_FILE)] ? $::env(DEF_FILE) : $::env(DATABASE)}]
puts $file "Worst path of each unit at SS, [format %.0f [get_property [get_clocks clk] period]] ps,\
  [file tail $::env(SDC_FILE)], [file tail $layout], written by runs/grade/sta_paths.tcl"
close $file

set reported {}
set examples [open $::env(EXAMPLES)]
while {[gets $examples line] >= 0} {
  lassign [split $line \t] unit start end
  if {$unit in $reported} {
    continue
  }
  lappend reported $unit
  if {[string first / $start] >= 0} {
    set start_object [get_cells [file dirname $start]]
  } else {
    set start_object [get_ports $start]
  }
  if {[string first / $end] >= 0} {
    set end_object [get_pins $end]
  } else {
    set end_object [get_ports $end]
  }
  if {[llength [find_timing_paths -from $start_object -to $end_object]] == 0} {
    error "paths: no path from $start to $end"
  }
  set file [open $excerpt a]
  puts $file "\n$unit"
  close $file
  report_checks -from $start_object -to $end_object -format full -digits 1 >> $excerpt
}
close $examples

if {[llength $reported] == 0} {
  error "paths: no path listed in $::env(EXAMPLES)"
}
