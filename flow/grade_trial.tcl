# Global routing and repair of a faster core grade's trial layout, from its
# clock tree, with the figures that judge the grade: slack by clock and
# corner, failing endpoints by unit and kind, insertion, skew, SLVT share,
# cell area and placed density. Routing stops after global routing.

define_corners ss ff
foreach lib $::env(LIB_FILES) {
  read_liberty -corner ss $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner ff $lib
}
read_db $::env(LAYOUT_DIR)/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_sdc $::env(IMPLEMENTATION_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE)
set_wire_rc -clock -layers {M6 M7}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Pin escapes of the macros
# V4 is kept off each macro's pin strip as in the routing stage, so that the
# trial's global routes see the same resources as a release's.
set cut_layer [[ord::get_db_tech] findLayer V4]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set inst_box [$inst getBBox]
  set pin_left ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set box [$iterm getBBox]
    if {$pin_left eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] pin_left pin_bottom pin_right pin_top
    }
    set pin_left [expr {min($pin_left, [$box xMin])}]
    set pin_bottom [expr {min($pin_bottom, [$box yMin])}]
    set pin_right [expr {max($pin_right, [$box xMax])}]
    set pin_top [expr {max($pin_top, [$box yMax])}]
  }
  if {$pin_left eq ""} {
    continue
  }
  set margin [expr {round(0.2 * $dbu)}]
  if {$pin_right - [$inst_box xMin] > [$inst_box xMax] - $pin_left} {
    odb::dbObstruction_create $block $cut_layer [expr {$pin_left - $margin / 4}] $pin_bottom \
      [expr {$pin_right + $margin}] $pin_top
  } else {
    odb::dbObstruction_create $block $cut_layer [expr {$pin_left - $margin}] $pin_bottom \
      [expr {$pin_right + $margin / 4}] $pin_top
  }
}

# Global routing
# A trial may overflow, so the route is allowed to finish congested and the
# overflow is read from the router's report in the log.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_LAYER_ADJUSTMENT)
set congestion_file $::env(LAYOUT_DIR)/trial_congestion.rpt
global_route -verbose -allow_congestion -congestion_report_file $congestion_file
estimate_parasitics -global_routing
source [file join [file dirname [info script]] figures.tcl]
report_figures trial_before_repair

# Repair on the global routes, as the routing stage does
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion -verbose -congestion_report_file $congestion_file
global_connect
estimate_parasitics -global_routing
report_figures trial

# Placed density
# Cells, taps included, over the core area that the macros and their halos
# leave, against the compact floorplan's ceiling of 75%
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set core [$block getCoreArea]
set free [expr {double([$core dx]) * [$core dy]}]
set cells 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set free [expr {$free - double([$master getWidth] + 2 * $halo) * ([$master getHeight] + 2 * $halo)}]
  } elseif {![$master isFiller]} {
    set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
  }
}
puts [format "trial: placed density %.1f%% (%.0f um2 of cells in %.0f um2)" [expr {100.0 * $cells / $free}] \
        [expr {$cells / $dbu / $dbu}] [expr {$free / $dbu / $dbu}]]

# Critical setup endpoints of clk at SS, by unit and by kind
# Every endpoint within the window of slack is listed, so that a trial that
# passes still shows where the next paths are and which unit holds them.
set window $::env(TRIAL_SLACK_WINDOW)

proc unit_of {name} {
  set name [string map {\\ ""} $name]
  foreach {pattern unit} {
    {^gen_lane\[[0-9]+\][./]u_lane[./]u_unpack[./]} "lane unpack"
    {^gen_lane\[[0-9]+\][./]u_lane[./]u_recon[./]} "reconstruction"
    {^gen_lane\[[0-9]+\][./]u_lane[./]} "lane control"
    {^u_dispatch[./]} "dispatcher"
    {^u_hdr[./]} "header cache"
    {^u_req[./]gen_queue} "request queue"
    {^u_req[./]} "request unit"
    {^u_tbuf[./]} "tile buffer"
    {^u_(fetch|axi)[./]} "fetch and crossing"
    {^u_cfg[./]} "configuration"
  } {
    if {[regexp $pattern $name]} {
      return $unit
    }
  }
  return "top"
}

proc pin_kind {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock]} {
    return macro
  }
  return register
}

set critical [find_timing_paths -path_group clk -corner ss -path_delay max -group_path_count 1000000 \
               -endpoint_path_count 1 -slack_max $window]
if {[llength $critical] == 0} {
  error "trial: no clk endpoint within $window ps of slack"
}
set table [open $::env(LAYOUT_DIR)/trial_endpoints.tsv w]
puts $table "endpoint\tx_um\ty_um\tslack_ps\tunit\tkind\tstartpoint"
array set count {}
array set worst {}
array set total {}
array set below {}
array set example {}
set failing 0
foreach path $critical {
  set end [get_property $path endpoint]
  set start [get_property $path startpoint]
  set slack [get_property $path slack]
  if {$slack < 0.0} {
    incr failing
  }
  set end_name [get_full_name $end]
  set start_name [get_full_name $start]
  set end_kind [pin_kind $end]
  set start_kind [pin_kind $start]
  # The implementation constraints hold the decoder loop to 500 ps, so its
  # registers are listed apart from the paths that the period bounds.
  if {[string match *u_channel*value* $start_name] && [string match *u_channel*value* $end_name]} {
    set kind "decoder loop, 500 ps bound"
  } elseif {"port" in [list $start_kind $end_kind]} {
    set kind "port"
  } elseif {"macro" in [list $start_kind $end_kind]} {
    set kind "through a macro"
  } else {
    set kind "register to register"
  }
  if {$end_kind eq "port"} {
    set unit [unit_of $start_name]
    set box [[$block findBTerm $end_name] getBBox]
  } else {
    set unit [unit_of $end_name]
    set box [[sta::sta_to_db_inst [$end instance]] getBBox]
  }
  set x [expr {0.5 * ([$box xMin] + [$box xMax]) / $dbu}]
  set y [expr {0.5 * ([$box yMin] + [$box yMax]) / $dbu}]
  puts $table [format "%s\t%.2f\t%.2f\t%.1f\t%s\t%s\t%s" $end_name $x $y $slack $unit $kind $start_name]
  foreach key [list "unit\t$unit" "kind\t$kind"] {
    if {![info exists count($key)]} {
      set count($key) 0
      set below($key) 0
      set total($key) 0.0
      set worst($key) $slack
      set example($key) $end_name
    }
    incr count($key)
    if {$slack < 0.0} {
      incr below($key)
      set total($key) [expr {$total($key) + $slack}]
    }
    if {$slack < $worst($key)} {
      set worst($key) $slack
      set example($key) $end_name
    }
  }
}
close $table
puts "trial: clk setup endpoints at SS within $window ps [llength $critical], failing $failing, in $::env(LAYOUT_DIR)/trial_endpoints.tsv"
foreach key [lsort [array names count]] {
  lassign [split $key \t] group name
  puts [format "trial: %s %-22s within %5d  failing %5d  worst %7.1f ps  TNS %9.1f ps" $group $name $count($key) \
          $below($key) $worst($key) $total($key)]
}

# Worst path of each unit
set paths [open $::env(LAYOUT_DIR)/trial_paths.rpt w]
foreach key [lsort [array names example "unit\t*"]] {
  puts $paths "# [lindex [split $key \t] 1]"
  with_output_to_variable text [list report_checks -to $example($key) -path_delay max -corner ss \
                                  -format full -fields {fanout cap slew} -digits 1]
  puts $paths $text
}
close $paths

write_db $::env(LAYOUT_DIR)/trial.odb
write_def $::env(LAYOUT_DIR)/trial.def
