# Floorplan of the compact fbcd: outline, macros, pins, taps and rows

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[$db findMaster $::env(TAP_CELL)] getSite]
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]

proc snap {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc master_area {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Area of the scan netlist
# Flops are counted at the size of the scan flop that replaces them after the
# floorplan, so that the outline does not shrink by the scan overhead.
set scan_flop_area 0.0
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  if {[regexp {^DFF([HL])QNx([0-9]+)_(.*)$} $name -> edge drive flavor]
      && ![regexp {(^|[./])stage[12]_n($|[^A-Za-z0-9_])} [$inst getName]]} {
    set master [$db findMaster "SDF${edge}x${drive}_$flavor"]
    set scan_flop_area [master_area $master]
    incr flop_count
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}
if {$flop_count == 0} {
  error "floorplan: the netlist has no flops to count at scan size"
}

# Outline
# The die is aspect : 1 (width : height) with a margin of eight rows all round.
# Its height is rounded to the nearest whole row pair, not up, so that the
# rounding moves the starting utilization by at most a third of a point either
# way and leaves the rest of the band for later netlist changes.
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(DIE_ASPECT)
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set margin [expr {8 * $row_height}]
set height [expr {(2 * $margin * ($aspect + 1)
                   + sqrt(4 * $margin * $margin * ($aspect - 1) * ($aspect - 1)
                          + 4 * $aspect * $core_target)) / (2 * $aspect)}]
set height [expr {round($height / (2 * $row_height)) * 2 * $row_height}]
set width [expr {round($aspect * $height * $dbu) / double($dbu)}]

# Frozen outline
# From RTL freeze on, the outline is the one derived above from the frozen
# netlist, fixed in the settings, so that later repairs do not move it.
if {[info exists ::env(DIE_WIDTH)] && $::env(DIE_WIDTH) ne ""} {
  puts [format "floorplan: derived outline %.3f x %.3f um, frozen outline %s x %s um" \
          $width $height $::env(DIE_WIDTH) $::env(DIE_HEIGHT)]
  set width $::env(DIE_WIDTH)
  set height $::env(DIE_HEIGHT)
}

initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]

# Tracks of the reduced stack
source $::env(MAKE_TRACKS)

set core [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]
set core_height [expr {$core_ury - $core_lly}]
set core_width [expr {$core_urx - $core_llx}]
set middle [expr {$core_lly + [snap [expr {$core_height / 2}] $row_height]}]
set measured [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" $width $height $core_width $core_height]
puts [format "floorplan: scan cells %.1f um2, macros %.1f um2, utilization %.1f%%" $cell_area $macro_area $measured]

# Macro queries
proc macros {master_name pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern [$inst getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

proc expect {insts count what} {
  if {[llength $insts] != $count} {
    error "floorplan: found [llength $insts] $what, expected $count"
  }
}

set tile_banks [macros fakeregfile_128x64 {^u_tbuf[./]}]
set staging [macros fakeregfile_128x64 {^u_fetch[./].*u_stage[./]}]
set header_tags [macros fakeram7_64x28 {^u_hdr[./]}]
set header_ways [macros fakeregfile_64x64 {^u_hdr[./]}]
expect $tile_banks 8 "tile-buffer banks under u_tbuf"
expect $staging 2 "staging macros under u_fetch"
expect $header_tags 1 "header tag macros under u_hdr"
expect $header_ways 2 "header data macros under u_hdr"

# Halos and channels
# The halo keeps rows clear of the macro edge for the M4 pin escapes and the
# M5 straps over the macro's supply pins. A channel on the pin side gives room
# for about one register per macro pin at half density.
set halo_x [snap $::env(MACRO_HALO) $site_width]
set halo_y [snap $::env(MACRO_HALO) $row_height]

proc signal_pins {inst} {
  set count 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK}} {
      incr count
    }
  }
  return $count
}

proc channel_width {insts} {
  global scan_flop_area site_width dbu
  set pins 0
  set edge 0.0
  foreach inst $insts {
    incr pins [signal_pins $inst]
    set edge [expr {$edge + double([[$inst getMaster] getHeight]) / $dbu}]
  }
  return [snap [expr {$pins * $scan_flop_area / ($edge * 0.5)}] $site_width]
}

# Macros sit on the routing tracks: y on the M4 pitch, and the pin edge on
# the M3 grid (36 nm pitch, 9 nm offset). Off the tracks their M4 pins get no
# access point and detailed routing stops (DRT-0073).
set m4_pitch 0.048
set m3_pitch 0.036
set m3_offset 0.009

proc place_macro_at {inst x y orient} {
  global dbu halo_x halo_y m4_pitch m3_pitch m3_offset
  set y [snap $y $m4_pitch]
  set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  if {$orient eq "MY"} {
    set x [expr {[snap [expr {$x + $width - $m3_offset}] $m3_pitch] + $m3_offset - $width}]
  } else {
    set x [expr {[snap [expr {$x - $m3_offset}] $m3_pitch] + $m3_offset}]
  }
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  set halo_width [expr {round($halo_x * $dbu)}]
  set halo_height [expr {round($halo_y * $dbu)}]
  odb::dbBox_create $inst $halo_width $halo_height $halo_width $halo_height
  set box [$inst getBBox]
  puts [format "floorplan: %-40s %-3s at %8.3f %8.3f" [$inst getName] $orient \
          [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

set master_128 [[lindex $tile_banks 0] getMaster]
set bank_width [expr {double([$master_128 getWidth]) / $dbu}]
set bank_height [expr {double([$master_128 getHeight]) / $dbu}]

# The banks of a column, and the staging macros, leave a gap at mid-height
# for the clock spine that runs west from the east edge.
set spine_gap [expr {2 * $halo_y + 4 * $row_height}]
set upper_y [expr {$middle + $spine_gap / 2}]
set lower_y [expr {$middle - $spine_gap / 2 - $bank_height}]
if {$lower_y - $halo_y < $core_lly || $upper_y + $bank_height + $halo_y > $core_ury} {
  error "floorplan: two banks and the spine gap do not fit the core height of $core_height um"
}

# West strip
# It holds the req_ and tex_ port registers and the return sequencer: one
# register and as much logic again for each port bit, at half density.
set west_bits 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  if {[regexp {^(req|tex)_} [$bterm getName]]} {
    incr west_bits
  }
}
set port_strip [snap [expr {2 * $west_bits * $scan_flop_area / ($core_height * 0.5)}] $site_width]

# Request queue
# The queue's entries and their clock gates form a block in the strip, east
# of the port registers and centred on the spine's gap, between the return
# sequencer and the bank read address. The block is QUEUE_ASPECT times as
# tall as it is wide, which keeps the head's read selection short and every
# entry's clock gate within reach of one tap, and still leaves the header
# group its room between the tile buffer and the staging macros. The read
# selection adds about a third of the entries' area again.
set queue_cells {}
set queue_area 0.0
foreach inst [$block getInsts] {
  if {[regexp $::env(QUEUE_CELLS) [$inst getName]]} {
    lappend queue_cells $inst
    set master [$inst getMaster]
    if {[regexp {^DFF([HL])QNx([0-9]+)_(.*)$} [$master getName] -> edge drive flavor]} {
      set master [$db findMaster "SDF${edge}x${drive}_$flavor"]
    }
    set queue_area [expr {$queue_area + [master_area $master]}]
  }
}
if {[llength $queue_cells] == 0} {
  error "floorplan: no cell matches QUEUE_CELLS $::env(QUEUE_CELLS)"
}
set queue_block [expr {1.35 * $queue_area / $::env(QUEUE_DENSITY)}]
set queue_height [snap [expr {sqrt($queue_block * $::env(QUEUE_ASPECT))}] [expr {2 * $row_height}]]
set queue_width [snap [expr {$queue_block / $queue_height}] $site_width]
set west_strip [expr {$port_strip + $queue_width}]
set queue_x0 [expr {$core_llx + $port_strip}]
set queue_y0 [expr {$middle - $queue_height / 2}]

# The queue's cells are held to the block by a region that other cells may
# share.
set queue_region [odb::dbRegion_create $block queue_region]
$queue_region setRegionType INCLUSIVE
odb::dbBox_create $queue_region \
  [expr {round($queue_x0 * $dbu)}] [expr {round($queue_y0 * $dbu)}] \
  [expr {round(($core_llx + $west_strip) * $dbu)}] [expr {round(($queue_y0 + $queue_height) * $dbu)}]
set queue_group [odb::dbGroup_create $queue_region queue_group]
foreach inst $queue_cells {
  $queue_group addInst $inst
}
puts [format "floorplan: request queue %d cells, %.1f um2 at scan size, block %.3f x %.3f um at %.3f %.3f um" \
        [llength $queue_cells] $queue_area $queue_width $queue_height $queue_x0 $queue_y0]

# Tile buffer
# Bank {y[0], x[2:1]} is bank index 4 * y[0] + column, so bank {0, i} is
# placed above bank {1, i} and a quad read stays in one column.
set column_channel [channel_width [list [lindex $tile_banks 0] [lindex $tile_banks 4]]]
# The pitch is a whole number of M3 tracks, so that every column lands on the
# tracks alike and the grid's M5 straps can meet every channel the same way.
set column_pitch [snap [expr {2 * $halo_x + $bank_width + $column_channel}] $m3_pitch]
set tile_x [expr {$core_llx + $west_strip + $halo_x}]
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$tile_x + $column * $column_pitch}]
  place_macro_at [lindex $tile_banks $column] $x $upper_y MY
  place_macro_at [lindex $tile_banks [expr {$column + 4}]] $x $lower_y MY
}
set tile_east [expr {$tile_x + 4 * $column_pitch - $halo_x}]
puts [format "floorplan: west strip %.3f um, tile-buffer channels %.3f um, tile buffer ends at %.3f um" \
        $west_strip $column_channel $tile_east]

# Staging buffer and AXI master
# The east strip holds the fabric-side logic at half density.
set axi_area 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [regexp {^u_axi[./]} [$inst getName]]} {
    set axi_area [expr {$axi_area + [master_area [$inst getMaster]]}]
  }
}
set east_strip [snap [expr {$axi_area / ($core_height * 0.5)}] $site_width]
set staging_x [expr {$core_urx - $east_strip - $halo_x - $bank_width}]
place_macro_at [lindex $staging 0] $staging_x $upper_y R0
place_macro_at [lindex $staging 1] $staging_x $lower_y R0
set staging_channel [channel_width $staging]
if {$staging_x - $staging_channel - $halo_x < $tile_east} {
  error "floorplan: the staging macros and their channel overlap the tile buffer"
}
puts [format "floorplan: east strip %.3f um, staging channel %.3f um" $east_strip $staging_channel]

# Header cache
# The compact core is too narrow for 1.0's group of tag and ways between the
# tile buffer and the staging channel with room left for the lanes.
# HEADER_TAG puts the tag macro either west of way 0 as in 1.0 (group) or in
# the band above the east bank column (column), with its pins facing east
# towards the ways. HEADER_WAYS puts the two ways back to back with their
# pins facing out, either centred in the free width (centre) or against the
# staging channel (east), which leaves the lanes one free region between the
# tile buffer and the ways.
set master_64 [[lindex $header_ways 0] getMaster]
set way_width [expr {double([$master_64 getWidth]) / $dbu}]
set way_height [expr {double([$master_64 getHeight]) / $dbu}]
set tag [lindex $header_tags 0]
set tag_width [expr {double([[$tag getMaster] getWidth]) / $dbu}]
set tag_height [expr {double([[$tag getMaster] getHeight]) / $dbu}]
set way_channel [channel_width [lrange $header_ways 0 0]]
set tag_channel [channel_width $header_tags]
set ways_width [expr {$way_channel + 2 * $way_width + 4 * $halo_x + $way_channel}]
set header_width $ways_width
if {$::env(HEADER_TAG) eq "group"} {
  set header_width [expr {$header_width + $tag_channel + $tag_width}]
} elseif {$::env(HEADER_TAG) ne "column"} {
  error "floorplan: HEADER_TAG is group or column, not $::env(HEADER_TAG)"
}
set free_west $tile_east
set free_east [expr {$staging_x - $halo_x - $staging_channel}]
if {$header_width > $free_east - $free_west} {
  error [format "floorplan: the header group needs %.3f um between %.3f and %.3f um" \
           $header_width $free_west $free_east]
}
switch $::env(HEADER_WAYS) {
  centre {
    set group_x [expr {$free_west + [snap [expr {($free_east - $free_west - $header_width) / 2}] $site_width]}]
  }
  east {
    set group_x [expr {$free_east - $header_width}]
  }
  default {
    error "floorplan: HEADER_WAYS is centre or east, not $::env(HEADER_WAYS)"
  }
}
set way_y [expr {$core_ury - $halo_y - $way_height}]
set tag_y [expr {$core_ury - $halo_y - $tag_height}]
if {$::env(HEADER_TAG) eq "group"} {
  set tag_x [expr {$group_x + $tag_channel}]
  set way0_x [expr {$tag_x + $tag_width + 2 * $halo_x + $way_channel}]
  place_macro_at $tag $tag_x $tag_y R0
} else {
  set way0_x [expr {$group_x + $way_channel + $halo_x}]
  set tag_x [expr {$tile_x + 3 * $column_pitch}]
  if {$tag_y - $halo_y < $upper_y + $bank_height + $halo_y} {
    error "floorplan: the tag macro does not fit above the east bank column"
  }
  place_macro_at $tag $tag_x $tag_y MY
}
set way1_x [expr {$way0_x + $way_width + 2 * $halo_x}]
place_macro_at [lindex $header_ways 0] $way0_x $way_y R0
place_macro_at [lindex $header_ways 1] $way1_x $way_y MY
if {$way0_x - $halo_x < $tile_east} {
  error "floorplan: the header ways overlap the tile buffer"
}
set lanes_width [expr {$free_east - $free_west - $header_width}]
puts [format "floorplan: header group %.3f um wide at %.3f um, %s tag, %s ways, %.3f um of width left beside it" \
        $header_width $group_x $::env(HEADER_TAG) $::env(HEADER_WAYS) $lanes_width]

# Placement density
# Cells over the area that the macros and their halos leave to the rows
set blocked 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set blocked [expr {$blocked + ([$box getDX] / double($dbu) + 2 * $halo_x) * ([$box getDY] / double($dbu) + 2 * $halo_y)}]
  }
}
set placeable [expr {$core_width * $core_height - $blocked}]
puts [format "floorplan: macros with halos %.1f um2, placeable %.1f um2, placement density %.1f%% at scan size" \
        $blocked $placeable [expr {100.0 * $cell_area / $placeable}]]

# Pins
# Left and right edges take horizontal M4, top and bottom vertical M5. The
# core clock and its reset come in at the north-east corner.
set pin_offset [expr {4 * $margin}]
place_pin -pin_name clk -layer $::env(PIN_LAYER_VERTICAL) \
  -location [list [expr {$width - $pin_offset}] $height] -force_to_die_boundary
place_pin -pin_name rst_n -layer $::env(PIN_LAYER_VERTICAL) \
  -location [list [expr {$width - $pin_offset - 1.0}] $height] -force_to_die_boundary

# Scan chain k starts and ends in the k-th eighth of the south edge, counted
# from the west, because chains are stitched by location from west to east.
set chain_count $::env(SCAN_CHAINS)
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set x [expr {$core_llx + ($chain + 0.5) * $core_width / $chain_count}]
  place_pin -pin_name "scan_in\[$chain\]" -layer $::env(PIN_LAYER_VERTICAL) \
    -location [list [expr {$x - 0.5}] 0] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer $::env(PIN_LAYER_VERTICAL) \
    -location [list [expr {$x + 0.5}] 0] -force_to_die_boundary
}

set west_ports [get_ports {req_* tex_*}]
set east_ports [concat [get_ports axi_*] [get_ports {aclk arst_n}]]
set south_ports [get_ports {scan_en scan_mode}]
set_io_pin_constraint -pin_names $west_ports -region left:*
set_io_pin_constraint -pin_names $east_ports -region right:*
set_io_pin_constraint -pin_names $south_ports -region bottom:*
place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL) \
  -corner_avoidance $pin_offset -min_distance 2 -min_distance_in_tracks

# Taps and rows
# The kit's tap cell also serves as the end cap, so every row piece that is
# kept starts and ends on a tap.
tapcell -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -distance $::env(TAP_DISTANCE) -halo_width_x $halo_x -halo_width_y $halo_y

report_design_area

file mkdir $::env(LAYOUT_DIR)
write_db $::env(LAYOUT_DIR)/floorplan.odb
write_def $::env(LAYOUT_DIR)/floorplan.def
