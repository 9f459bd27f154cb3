# Placement of fbcd with timing at the slow corner, and its picture

# Picture
# The router's tool draws nothing, so the picture is taken by OpenROAD's GUI
# from the placed DEF, with the supply grid left out to show the cells and
# the request queue's entries and clock gates highlighted.
if {[info exists ::env(LAYOUT_PICTURE)]} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_def $::env(LAYOUT_DIR)/place.def
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  select -type Inst -name {u_req.gen_queue*} -highlight 0
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  save_image -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
    -resolution 0.12 $::env(LAYOUT_PICTURE)
  exit
}

read_db $::env(LAYOUT_DIR)/scan.odb
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_sdc $::env(SDC_FILE)
read_sdc $::env(IMPLEMENTATION_SDC)

set db [ord::get_db]
set block [ord::get_db_block]

# Wire values of the reduced stack
source $::env(SET_RC_TCL)

set_dont_use $::env(PLACE_DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Global placement
# It starts from the first placement, on which the chains were stitched, and
# weights the nets by their slack at the slow corner under the constraints'
# uncertainty and derates.
global_placement -timing_driven -skip_initial_place -density $::env(PLACE_DENSITY)

# Spare cells, where the release asks for them
if {[info exists ::env(SPARE_SCRIPT)] && $::env(SPARE_SCRIPT) ne ""} {
  source $::env(SPARE_SCRIPT)
}

# Electrical repair
# This also builds the buffer tree of scan_en, which drives every scan flop
# and is held constant by case analysis, so the ports under it are included.
estimate_parasitics -placement
repair_design -case_ports

# Detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose

# Supply connections of the new cells
global_connect
check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals
set unpowered {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unpowered [$inst getName]
    }
  }
}

write_db $::env(LAYOUT_DIR)/place.odb
write_def $::env(LAYOUT_DIR)/place.def

# Constraint gaps
# The placement fails on an unconstrained endpoint or a cell without supply,
# after the database is written so that the cause can be looked at. The
# timer's check also lists endpoints that only a set_max_delay bounds, such
# as the reset synchronizers' first stages; those are timed, and pass.
set check_file $::env(LAYOUT_DIR)/place_check_setup.rpt
check_setup -verbose > $check_file
set check [open $check_file]
set gaps [read $check]
close $check
puts $gaps
set untimed {}
set listing 0
foreach line [split $gaps "\n"] {
  if {[regexp {unconstrained endpoints} $line]} {
    set listing 1
  } elseif {$listing && [regexp {^\s+(\S+)$} $line -> name]} {
    set pattern [string map {[ \\[ ] \\]} $name]
    set endpoint [concat [get_pins -quiet $pattern] [get_ports -quiet $pattern]]
    if {[llength $endpoint] == 0 || [llength [find_timing_paths -to $endpoint]] == 0} {
      lappend untimed $name
    }
  } else {
    set listing 0
  }
}
if {[llength $unpowered] > 0} {
  error "place: [llength $unpowered] cells without a supply connection, such as [lindex $unpowered 0]"
}
if {[llength $untimed] > 0} {
  error "place: [llength $untimed] unconstrained endpoints, such as [lindex $untimed 0]"
}

# Timing
estimate_parasitics -placement
report_tns
report_wns

foreach clock [all_clocks] {
  set name [get_name $clock]
  set worst [find_timing_paths -path_group $name -sort_by_slack -group_path_count 1]
  set failing [find_timing_paths -path_group $name -sort_by_slack -group_path_count 1000000 \
                 -endpoint_path_count 1 -slack_max 0]
  set tns 0.0
  foreach path $failing {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  if {[llength $worst] == 0} {
    puts "place: clock $name has no timed path"
    continue
  }
  puts [format "place: clock %-5s WNS %8.1f ps  TNS %10.1f ps  failing endpoints %d" \
          $name [get_property [lindex $worst 0] slack] $tns [llength $failing]]
}

# Decoder loop
# Lane 0's reconstruction registers feed themselves through the median
# predictor. The loop is held to 500 ps at this corner.
set loop_registers [get_cells $::env(LOOP_REGISTERS)]
if {[llength $loop_registers] == 0} {
  error "place: no cell matches LOOP_REGISTERS $::env(LOOP_REGISTERS)"
}
report_checks -from $loop_registers -to $loop_registers -format full_clock_expanded -digits 1
set loop [lindex [find_timing_paths -from $loop_registers -to $loop_registers -sort_by_slack] 0]
puts [format "place: decoder loop %.1f ps from clock to data, slack %.1f ps" \
        [get_property $loop arrival] [get_property $loop slack]]

# Crossings
# Worst slack of each bounded group of paths between the clocks, for the
# review's Gray pointer case: bits into the Gray synchronizers are held to
# half a core period, the rest to one.
foreach {group launch pattern} {
  gray_pointers  {clk aclk}  *gray_sync*.stage1*
  handshake      {clk aclk}  {*u_xreq_sync.stage1* *u_xack_sync.stage1*}
  command_words  clk         *cmd_word_q*
  error_bits     aclk        *stage_error_q*
} {
  set ends [get_cells -hierarchical $pattern]
  set path [lindex [find_timing_paths -from [get_clocks $launch] -to $ends -sort_by_slack] 0]
  if {$path eq ""} {
    error "place: no crossing path into $pattern"
  }
  puts [format "place: crossing %-14s %4d registers, worst arrival %6.1f ps, slack %6.1f ps" \
          $group [llength $ends] [get_property $path arrival] [get_property $path slack]]
}

# Area and density
report_design_area
set cell_area 0.0
set row_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "place: utilization %.1f%% (cells and macros over the core), standard cells %.1f um2 in %.1f um2 of rows, density %.1f%%" \
        [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $row_area [expr {100.0 * $cell_area / $row_area}]]

# Congestion
# A global route of the placement, not kept, shows whether the channels and
# the strip beside the tile buffer can be routed.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -allow_congestion -congestion_report_file $::env(LAYOUT_DIR)/place_congestion.rpt
