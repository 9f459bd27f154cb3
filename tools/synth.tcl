# gatesyn script: fbcd at the slow corner (SS, 0.63 V, 100 C)
#
# Run by tools/tools.mk, which sets FLOW_HOME, SYNTH_DIR, RTL_FILES, SYNTH_SDC,
# TECH_LEF, SET_RC_TCL, SYNTH_VT, SYNTH_PARAMETERS and THREADS in the
# environment.

set out $::env(SYNTH_DIR)
set kit [file join $::env(FLOW_HOME) platforms asap7]
set macros {fakeregfile_128x64 fakeregfile_64x64 fakeram7_64x28}
file mkdir $out
set_thread_count $::env(THREADS)

# Libraries
# The first library sets the units (ps, fF), so the macros' views, which are
# in ns and pF, are read last.
set libs {}
foreach vt $::env(SYNTH_VT) {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [glob -nocomplain $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]
    if {[llength $found] != 1} {
      error "synth: expected one SS library for $group $vt, found [llength $found]"
    }
    lappend libs {*}$found
  }
}
read_liberty $libs
foreach macro $macros {
  read_liberty $kit/lib/NLDM/$macro.lib
}

# Physical views of the reduced stack
read_lef -tech $::env(TECH_LEF)
foreach vt $::env(SYNTH_VT) {
  read_lef -library $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef -library $kit/lef/$macro.lef
}
flow_source $::env(SET_RC_TCL)

# Cells kept out
# Every flop must be a DFFHQNx1, which the layout swaps for SDFHx1 one to one.
# DFFHQx4 and the falling-edge and set/reset flops have no such twin, and
# latches have no place in this design. Scan flops come with the layout, and
# clock gates only from the RTL.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFHQNx2_* DFFHQNx3_* DFFL* DFFASRHQNx1_*
              DHL* DLL* SDF* ICG*}

# Registers
# Registers keep their names and values so that sign-off's RTL check can pair
# them. This must be set before the design is linked.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -off

# Hierarchy
# Units are kept for their cell counts, but logic is optimized across their
# borders. Wrappers and synchronizers are too small to be kept, so their
# instance names join their unit's with a dot, as the constraints expect.
set_keep_hierarchy -all -across -min_size 200

# Design
set parameters {}
foreach setting $::env(SYNTH_PARAMETERS) {
  lappend parameters -parameter $setting
}
read_rtl -top fbcd {*}$parameters {*}$::env(RTL_FILES)
link_design

# Instantiated clock gates stay, also where an enable turns out constant.
set_dont_touch [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R" *]

# Constraints
# The functional mode's file comes first, then the implementation's own.
foreach sdc $::env(SYNTH_SDC) {
  read_sdc -read_dir /opt/signoff $sdc
}
# Synthesis aims 5% beyond the sign-off derate, for what placement and the
# scan swap take from every path.
set_timing_derate -late -cell_delay 1.10

synthesize -effort high -stages $out/stages

# Reports
report_results > $out/results.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 20 > $out/paths.rpt
report_cell_usage > $out/cells.rpt

# Cells by unit
# A unit is the first level of the instance name, and a decoder lane is
# gen_lane[d].u_lane. Cells are counted without the macros.
set columns {cells flops macros area slvt}
set units {}
foreach cell [get_cells *] {
  if {![regexp {^(gen_lane\[[0-9]+\][./]u_lane|[^./]+)[./]} [get_full_name $cell] -> unit]} {
    set unit (top)
  }
  set unit [string map {/ .} $unit]
  if {$unit ni $units} {
    lappend units $unit
    foreach column $columns {
      set count($unit,$column) 0
    }
  }
  set master [get_property $cell ref_name]
  if {$master in $macros} {
    incr count($unit,macros)
    continue
  }
  incr count($unit,cells)
  set count($unit,area) [expr {$count($unit,area) + [get_property $cell area]}]
  if {[string match DFF* $master]} {
    incr count($unit,flops)
  }
  if {[string match *_SL $master]} {
    incr count($unit,slvt)
  }
}
set format "%-20s %8s %8s %7s %10s %7s"
set lines [list [format $format unit cells flops macros area_um2 slvt]]
foreach column $columns {
  set count(total,$column) 0
}
foreach unit [concat [lsort -dictionary $units] total] {
  if {$unit ne "total"} {
    foreach column $columns {
      set count(total,$column) [expr {$count(total,$column) + $count($unit,$column)}]
    }
  }
  lappend lines [format $format $unit $count($unit,cells) $count($unit,flops) \
    $count($unit,macros) [format %.1f $count($unit,area)] $count($unit,slvt)]
}
if {$count(total,cells) > 0} {
  lappend lines [format "SLVT share %.1f%% of %d cells" \
    [expr {100.0 * $count(total,slvt) / $count(total,cells)}] $count(total,cells)]
}
set table [open $out/units.rpt w]
puts $table [join $lines "\n"]
close $table
puts [join $lines "\n"]

# Netlist
write_register_record -flat $out/registers.tsv
write_netlist -flat -paths $out/fbcd.v
