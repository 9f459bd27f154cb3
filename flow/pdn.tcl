# Supply grid of fbcd on M1 to M7, and its feed points

read_db $::env(LAYOUT_DIR)/floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M5 straps and the tile buffer
# The rows in a tile-buffer pin channel are cut off by the banks' halos on
# both sides and reach the grid only through an M5 strap inside the channel,
# which a free pitch can miss. The M5 pitch is therefore a third of the
# column pitch, with one strap pair down the middle of every channel.
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set bank_lefts {}
set bank_rights {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^u_tbuf[./]} [$inst getName]]} {
    set box [$inst getBBox]
    lappend bank_lefts [expr {double([$box xMin]) / $dbu}]
    lappend bank_rights [expr {double([$box xMax]) / $dbu}]
  }
}
set bank_lefts [lsort -real -unique $bank_lefts]
set bank_rights [lsort -real -unique $bank_rights]
if {[llength $bank_lefts] != 4 || [llength $bank_rights] != 4} {
  error "pdn: expected four tile-buffer columns, found [llength $bank_lefts]"
}
set column_pitch [expr {[lindex $bank_lefts 1] - [lindex $bank_lefts 0]}]
set m5_pitch [expr {round($column_pitch / 3.0 * $dbu) / double($dbu)}]
set channel_middle [expr {([lindex $bank_rights 0] + [lindex $bank_lefts 1]) / 2.0}]
set m5_pair 0.312
set m5_offset [expr {fmod($channel_middle - $m5_pair / 2.0 - $core_left, $m5_pitch)}]
puts [format "pdn: tile-buffer columns %.3f um apart, M5 straps every %.3f um from %.3f um" \
        $column_pitch $m5_pitch [expr {$core_left + $m5_offset}]]

# Core grid
# M1 and M2 carry the rails, M5 and M7 run north-south and M6 east-west.
# Narrow M7 straps every 5 um spread the macros' current over twice as many
# straps as wide ones every 10 um, for about the same routing tracks.
# The V6 cuts of the M6-M7 connection are spread to 78 nm, because the
# generator's default pitch breaks the kit's V6 spacing rule.
set m6_pitch $::env(PDN_M6_PITCH)
set m7_pitch $::env(PDN_M7_PITCH)
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.096 -pitch $m7_pitch -offset [expr {$m7_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# Macro grids
# The macros' supply pins are M4 bars across their width. Extra M5 straps over
# each macro take them up to the core grid's M6. A macro less than two M6
# pitches tall meets at most one M6 strap of each net, and its whole current
# then comes down through one row of vias at one edge (the header tags). Such
# macros get M6 straps of their own at half the core pitch, joined to M7
# directly. The generator clears the core's M6 over them and their halos.
set tall_masters {}
set short_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$master getHeight] < 2 * $m6_pitch * $dbu} {
    lappend short_masters [$master getName]
  } else {
    lappend tall_masters [$master getName]
  }
}
set tall_masters [lsort -unique $tall_masters]
set short_masters [lsort -unique $short_masters]
puts "pdn: macros strapped from the core's M6: $tall_masters"
puts "pdn: macros with M6 straps of their own: $short_masters"
set halo $::env(MACRO_HALO)

if {[llength $tall_masters] > 0} {
  define_pdn_grid -name macros -macro -cells $tall_masters -voltage_domains CORE \
    -halo [list $halo $halo $halo $halo]
  add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
  add_pdn_connect -grid macros -layers {M4 M5}
  add_pdn_connect -grid macros -layers {M5 M6}
}

if {[llength $short_masters] > 0} {
  define_pdn_grid -name short_macros -macro -cells $short_masters -voltage_domains CORE \
    -halo [list $halo $halo $halo $halo]
  add_pdn_stripe -grid short_macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
  add_pdn_stripe -grid short_macros -layer M6 -width 0.288 -spacing 0.096 -pitch [expr {$m6_pitch / 2}] -offset 0.6
  add_pdn_connect -grid short_macros -layers {M4 M5}
  add_pdn_connect -grid short_macros -layers {M5 M6}
  add_pdn_connect -grid short_macros -layers {M6 M7} -cut_pitch {0.078 0.078}
}

pdngen
check_power_grid -net VDD -floorplanning -dont_require_terminals
check_power_grid -net VSS -floorplanning -dont_require_terminals

# Feed points
# The parent feeds the grid from above at points on every M7 strap, in rows
# at most a feed pitch apart. The outer rows lie on the ends that the straps
# of both nets reach, so that the macros along the north and south edges
# (the header tags) keep a row beside them. Rows fixed in this way keep the
# points in place where a strap is cut short over a macro.
# Each feed is written as five points half a strap width apart along its
# strap. The IR solver meshes M7 every 0.64 um and silently drops a point
# whose square, as wide as the strap, holds no mesh node. The five squares
# cover 0.86 um of the strap, which always holds a node.
set feed_pitch $::env(PDN_FEED_PITCH)
set strap_bottoms {}
set strap_tops {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M7"} {
        set half_width [expr {([$wire xMax] - [$wire xMin]) / 2.0 / $dbu}]
        lappend strap_bottoms [expr {double([$wire yMin]) / $dbu + 3 * $half_width}]
        lappend strap_tops [expr {double([$wire yMax]) / $dbu - 3 * $half_width}]
      }
    }
  }
}
if {[llength $strap_bottoms] == 0} {
  error "pdn: no M7 strap to feed"
}
# The rows run from the bottom that three quarters of the straps reach down
# to, up to the top that three quarters reach, so that straps cut short over
# a macro do not move them.
set first_row [lindex [lsort -real $strap_bottoms] [expr {[llength $strap_bottoms] * 3 / 4}]]
set last_row [lindex [lsort -real $strap_tops] [expr {[llength $strap_tops] / 4}]]
set rows [expr {int(ceil(($last_row - $first_row) / $feed_pitch)) + 1}]
set row_pitch [expr {($last_row - $first_row) / ($rows - 1)}]
puts [format "pdn: %d feed rows %.3f um apart from %.3f to %.3f um" $rows $row_pitch $first_row $last_row]
set sources [dict create VDD {} VSS {}]
set feeds [dict create VDD 0 VSS 0]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7"} {
        continue
      }
      set x [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
      set half_width [expr {([$wire xMax] - [$wire xMin]) / 2.0 / $dbu}]
      set bottom [expr {double([$wire yMin]) / $dbu + 3 * $half_width}]
      set top [expr {double([$wire yMax]) / $dbu - 3 * $half_width}]
      for {set row 0} {$row < $rows} {incr row} {
        set y [expr {$first_row + $row * $row_pitch}]
        # A row that misses a strap end by less than half a row pitch is
        # fed at that end, since the strap would otherwise lose its nearest
        # feed (the straps over the header tag end below the top row).
        if {$y > $top && $y - $top < $row_pitch / 2} {
          set y $top
        } elseif {$y < $bottom && $bottom - $y < $row_pitch / 2} {
          set y $bottom
        }
        if {$y < $bottom || $y > $top} {
          continue
        }
        dict incr feeds $net_name
        for {set step -2} {$step <= 2} {incr step} {
          dict lappend sources $net_name [format {["M7", %.3f, %.3f]} $x [expr {$y + $step * $half_width}]]
        }
      }
    }
  }
}

set sources_file $::env(LAYOUT_DIR)/power_sources.toml
set out [open $sources_file w]
puts $out "# Feed points on the M7 straps, written by flow/pdn.tcl: $rows rows [format %.3f $row_pitch] um apart from y = [format %.3f $first_row] um"
puts $out "\[power\]"
foreach net_name {VDD VSS} {
  set points [dict get $sources $net_name]
  if {[llength $points] == 0} {
    error "pdn: no M7 strap on $net_name to feed"
  }
  puts $out "sources.$net_name = \[\n  [join $points ",\n  "],\n\]"
  puts "pdn: [dict get $feeds $net_name] feeds on $net_name, [llength $points] points"
}
close $out
puts "pdn: feed points written to $sources_file"

write_db $::env(LAYOUT_DIR)/pdn.odb
write_def $::env(LAYOUT_DIR)/pdn.def
