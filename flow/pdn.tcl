# Supply grid of fbcd on M1 to M7, and its feed points

read_db $::env(LAYOUT_DIR)/floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M1 and M2 carry the rails, M5 and M7 run north-south and M6 east-west.
# The V6 cuts of the M6-M7 connection are spread to 78 nm, because the
# generator's default pitch breaks the kit's V6 spacing rule.
set m5_pitch $::env(PDN_M5_PITCH)
set m7_pitch $::env(PDN_M7_PITCH)
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch $m7_pitch -offset [expr {$m7_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# Macro grid
# The macros' supply pins are M4 bars across their width. Extra M5 straps over
# each macro take them up to the core grid's M6.
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
set macro_masters [lsort -unique $macro_masters]
set halo $::env(MACRO_HALO)
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
  -halo [list $halo $halo $halo $halo]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
check_power_grid -net VDD -floorplanning -dont_require_terminals
check_power_grid -net VSS -floorplanning -dont_require_terminals

# Feed points
# The grid is fed from above at points along every M7 strap. The list goes to
# the sign-off configuration as its power sources.
set feed_pitch $::env(PDN_FEED_PITCH)
set sources [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7"} {
        continue
      }
      set x [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
      set bottom [expr {double([$wire yMin]) / $dbu}]
      set top [expr {double([$wire yMax]) / $dbu}]
      for {set y [expr {$bottom + $feed_pitch / 2.0}]} {$y < $top} {set y [expr {$y + $feed_pitch}]} {
        dict lappend sources $net_name [format {["M7", %.3f, %.3f]} $x $y]
      }
    }
  }
}

set sources_file $::env(LAYOUT_DIR)/power_sources.toml
set out [open $sources_file w]
puts $out "# Feed points on the M7 straps, every $feed_pitch um"
puts $out "\[power\]"
foreach net_name {VDD VSS} {
  set points [dict get $sources $net_name]
  if {[llength $points] == 0} {
    error "pdn: no M7 strap on $net_name to feed"
  }
  puts $out "sources.$net_name = \[\n  [join $points ",\n  "],\n\]"
  puts "pdn: [llength $points] feed points on $net_name"
}
close $out
puts "pdn: feed points written to $sources_file"

write_db $::env(LAYOUT_DIR)/pdn.odb
write_def $::env(LAYOUT_DIR)/pdn.def
