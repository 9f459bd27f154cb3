# Setup, hold, port and crossing timing of the routed compact layout at one
# corner (SS unless CORNER says otherwise), for one set of functional
# constraints

set started [clock milliseconds]

source [file join [file dirname [info script]] read_layout.tcl]

set table [open $::env(TABLE) w]
set excerpt $::env(EXCERPT)
set path_limit 1000000

proc row {args} {
  puts $::table [join $args \t]
}

proc ps {value} {
  format %.3f $value
}

proc kind_of {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  if {[get_full_name [get_cells -of_objects $pin]] in $::macro_names} {
    return macro
  }
  return register
}

# Logic depth and the three slowest stages, each stage being a cell with the
# wire in front of it
proc stages_of {path_end} {
  set points [get_property $path_end points]
  set previous [get_property [lindex $points 0] arrival]
  set stages {}
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set arrival [get_property $point arrival]
    lappend stages [list [expr {$arrival - $previous}] [get_full_name $cell] [get_property $cell ref_name]]
    set previous $arrival
  }
  set slowest {}
  foreach stage [lrange [lsort -real -decreasing -index 0 $stages] 0 2] {
    lassign $stage delay name cell
    lappend slowest "$name ($cell) [format %.1f $delay]"
  }
  list [llength $stages] [join $slowest {; }]
}

# Start, end, their clocks and kinds, and for a failing path its depth and
# slowest stages
proc path_row {label path_end {detail 1}} {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set start_clock [get_property $path_end startpoint_clock]
  set end_clock [get_property $path_end endpoint_clock]
  set depth -
  set slowest -
  if {$detail} {
    lassign [stages_of $path_end] depth slowest
  }
  # OpenROAD's path ends have no arrival property, so it is read from the
  # last point of the path.
  set slack [get_property $path_end slack]
  set arrival [get_property [lindex [get_property $path_end points] end] arrival]
  row $label [ps $slack] [get_full_name $start] [get_full_name $end] \
    [expr {$start_clock in {"" NULL} ? "-" : [get_name $start_clock]}] \
    [expr {$end_clock in {"" NULL} ? "-" : [get_name $end_clock]}] \
    [kind_of $start] [kind_of $end] $depth [ps $arrival] [ps [expr {$arrival + $slack}]] $slowest
}

# Worst path to each endpoint, with the count, worst slack and total
# negative slack; no path at all is an error, not a pass
proc endpoints {label side options} {
  set ends [find_timing_paths -path_delay $side -group_path_count $::path_limit -endpoint_path_count 1 \
              -sort_by_slack {*}$options]
  if {[llength $ends] == 0} {
    error "$label: no timed path"
  }
  set total 0.0
  set failing 0
  foreach path_end $ends {
    set slack [get_property $path_end slack]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  list $ends [llength $ends] [get_property [lindex $ends 0] slack] $total $failing
}

# The macros have a Liberty view only, so they are found by their cell names.
set macros [get_cells -hierarchical -filter "ref_name =~ fake*" *]
if {[llength $macros] != 13} {
  error "macros: [llength $macros] found, 13 expected"
}
set macro_names [lmap macro $macros { get_full_name $macro }]

set clock_period [get_property [get_clocks clk] period]
row run $::env(RUN_NAME) $::env(SDC_FILE) [ps $clock_period] [ps $::filter_input] [ps $::filter_output]

# Setup by path group
foreach group {clk aclk {path delay}} {
  lassign [endpoints "setup $group" max [list -path_group [list $group]]] ends count worst total failing
  row setup $group $count [ps $worst] [ps $total] $failing
  foreach path_end $ends {
    path_row "endpoint\t$group" $path_end [expr {[get_property $path_end slack] < 0}]
  }
}

# Hold by clock
foreach group {clk aclk} {
  lassign [endpoints "hold $group" min [list -path_group $group]] ends count worst total failing
  row hold $group $count [ps $worst] [ps $total] $failing
}

# Decoder reconstruction loop
set loop_pattern [expr {[info exists ::env(LOOP_PATTERN)] ? $::env(LOOP_PATTERN) : "*u_channel*value*"}]
set loop_registers [get_cells -hierarchical -filter "full_name =~ $loop_pattern" *]
if {[llength $loop_registers] == 0} {
  error "loop: no register matches $loop_pattern"
}
lassign [endpoints loop max [list -from $loop_registers -to $loop_registers]] ends count worst total failing
row loop [llength $loop_registers] $count [ps $worst] [ps $total] $failing
path_row loop_worst [lindex $ends 0]

# Texture filter ports
set filter_inputs [get_ports {req_valid req_kind req_data[*] tex_ready}]
set filter_outputs [get_ports {req_ready tex_valid tex_data[*] tex_error}]
foreach {direction options} [list in [list -from $filter_inputs] out [list -to $filter_outputs]] {
  lassign [endpoints "ports $direction" max $options] ends count worst total failing
  row ports $direction $count [ps $worst] [ps $total] $failing
  path_row port_worst_$direction [lindex $ends 0]
}

# Paths launched by a macro and paths into a macro
foreach {direction options} [list from [list -from $macros] to [list -to $macros]] {
  lassign [endpoints "macros $direction" max $options] ends count worst total failing
  row macros $direction $count [ps $worst] [ps $total] $failing
  path_row macro_worst_$direction [lindex $ends 0]
}

# Crossing and reset bounds, each against its own set_max_delay
set bounds [list \
  gray [get_pins -hierarchical *gray_sync*.stage1*/D] [expr {$clock_period / 2.0}] \
  level [get_pins -hierarchical {*u_xreq_sync.stage1*/D *u_xack_sync.stage1*/D}] $clock_period \
  command [get_pins -hierarchical *cmd_word_q*/D] $clock_period \
  error [get_pins -hierarchical *stage_error_q*/D] $clock_period \
  reset [get_ports {rst_n arst_n}] $clock_period]
foreach {name objects bound} $bounds {
  if {[llength $objects] == 0} {
    error "bound $name: no pin or port found"
  }
  set direction [expr {$name eq "reset" ? "-from" : "-to"}]
  lassign [endpoints "bound $name" max [list -path_group [list {path delay}] $direction $objects]] \
    ends count worst total failing
  row bound $name [ps $bound] $count [ps $worst] [ps $total] $failing
}

# Report excerpts
set layout [expr {[info exists ::env(DEF_FILE)] ? $::env(DEF_FILE) : $::env(DATABASE)}]
set label "[format %.0f $clock_period] ps, [file tail $::env(SDC_FILE)], [file tail $layout]"
set file [open $excerpt w]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
puts $file "Worst paths at $corner, $label, written by runs/grade/sta_grade.tcl"
close $file
foreach group {clk aclk} {
  report_checks -path_group $group -format full -digits 1 >> $excerpt
}
report_checks -from $loop_registers -to $loop_registers -format full -digits 1 >> $excerpt
report_checks -from $filter_inputs -format full -digits 1 >> $excerpt
report_checks -to $filter_outputs -format full -digits 1 >> $excerpt
report_checks -path_delay min -format full -digits 1 >> $excerpt

row seconds [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]]
close $table
