#!/usr/bin/env tclsh
# Reduced ASAP7 stack: derives the M1-M7 platform files from the installed kit
#
# usage: tclsh flow/derive_layers.tcl [KIT_DIR [OUT_DIR]]
# KIT_DIR defaults to $FLOW_HOME/platforms/asap7, OUT_DIR to build/platform.

set top_layer M7
set must_remove {M8 M9 V7 V8}

if {[llength $argv] > 2} {
  puts stderr "usage: tclsh flow/derive_layers.tcl \[KIT_DIR \[OUT_DIR\]\]"
  exit 2
}
if {[llength $argv] >= 1} {
  set kit [lindex $argv 0]
} elseif {[info exists env(FLOW_HOME)]} {
  set kit [file join $env(FLOW_HOME) platforms asap7]
} else {
  puts stderr "derive_layers: FLOW_HOME is not set and no kit folder was given"
  exit 2
}
set out [expr {[llength $argv] == 2 ? [lindex $argv 1] : "build/platform"}]

proc fail {message} {
  puts stderr "derive_layers: $message"
  exit 1
}

proc slurp {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc emit {path text} {
  file mkdir [file dirname $path]
  set channel [open $path.tmp w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $path.tmp $path
}

# The first of the layers that the text names as a whole word
proc names_layer {text layers} {
  foreach layer $layers {
    if {[regexp "(^|\[^A-Za-z0-9_\])${layer}(\$|\[^A-Za-z0-9_\])" $text]} {
      return $layer
    }
  }
  return ""
}

set tech_name asap7_tech_1x_201209.lef
set tech_lef [file join $kit lef $tech_name]
set lines [split [slurp $tech_lef] "\n"]

# Layer stack of the kit
set stack {}
set block ""
foreach line $lines {
  if {$block eq ""} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      lappend stack $name
      set block $name
    }
  } elseif {[regexp "^\\s*END\\s+[string map {. \\.} $block]\\s*\$" $line]} {
    set block ""
  }
}
set top_index [lsearch -exact $stack $top_layer]
if {$top_index < 0} {
  fail "$tech_lef has no layer $top_layer"
}
set removed [lrange $stack [expr {$top_index + 1}] end]
foreach layer $must_remove {
  if {$layer ni $removed} {
    fail "$tech_lef has no layer $layer above $top_layer, so it is not the stack this flow reduces"
  }
}

# Technology LEF without the layers above the top layer
# Every layer above M7 goes, not only M8, M9, V7 and V8: the kit's V9 and Pad
# sit on M9, and a cut layer left behind would join M7 to Pad.
set kept {}
set held {}
set block ""
set kind ""
set dropped {}
foreach line $lines {
  if {$block eq ""} {
    if {[regexp {^\s*(LAYER|VIA|VIARULE)\s+(\S+)(\s+\S+)*\s*$} $line -> kind name] && ![string match *\;* $line]} {
      set block $name
      set held [list $line]
      set uses {}
      if {$kind eq "LAYER"} {
        lappend uses $name
      }
      continue
    }
    if {[names_layer $line $removed] ne ""} {
      fail "line outside any block names a removed layer: $line"
    }
    lappend kept $line
    continue
  }
  lappend held $line
  if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> used]} {
    lappend uses $used
  }
  if {[regexp "^\\s*END\\s+[string map {. \\.} $block]\\s*\$" $line]} {
    set hit ""
    foreach used $uses {
      if {$used in $removed} {
        set hit $used
        break
      }
    }
    if {$hit eq ""} {
      lappend kept {*}$held
    } else {
      lappend dropped "[string tolower $kind] $block"
    }
    set block ""
  }
}
if {$block ne ""} {
  fail "$tech_lef ends inside block $block"
}
set reduced [join $kept "\n"]
set left [names_layer $reduced $removed]
if {$left ne ""} {
  fail "the reduced LEF still names $left"
}
emit [file join $out lef asap7_tech_m7.lef] $reduced
puts "derive_layers: kit $tech_lef"
puts "derive_layers: removed layers $removed"
foreach item $dropped {
  if {![string match "layer *" $item]} {
    puts "derive_layers: removed $item"
  }
}

# Parasitics, tracks and routing layers
# The kit's signal and clock wire figures are a fit over designs routed on
# M2 to M7, so they hold on the reduced stack unchanged.
proc filter_lines {path removed what} {
  set result {}
  foreach line [split [slurp $path] "\n"] {
    set layer [names_layer $line $removed]
    if {$layer eq ""} {
      lappend result $line
    } else {
      puts "derive_layers: removed from $what: [string trim $line]"
    }
  }
  return [join $result "\n"]
}

emit [file join $out setRC.tcl] [filter_lines [file join $kit setRC.tcl] $removed setRC.tcl]
emit [file join $out openRoad make_tracks.tcl] \
  [filter_lines [file join $kit openRoad make_tracks.tcl] $removed make_tracks.tcl]
set routing [lsearch -all -inline -regexp [lrange $stack 0 $top_index] {^M[0-9]+$}]
emit [file join $out routing_layers.tcl] \
  "set_routing_layers -signal M2-$top_layer -clock M4-$top_layer\n"

# KLayout technology for the GDS merge
# The LEF/DEF layer map loses the removed layers, so that a stray shape on one
# of them cannot be written under its kit number.
set lyt [slurp [file join $kit KLayout asap7.lyt]]
if {![regexp {<layer-map>layer_map\(([^)]*)\)</layer-map>\s*<dbu>} $lyt -> map]} {
  fail "no LEF/DEF layer map in asap7.lyt"
}
set entries {}
set gds_numbers {}
foreach entry [split $map ";"] {
  set entry [string trim $entry]
  if {![regexp {^'([^ .]+)[^:]*:\s*([0-9]+)/([0-9]+)'$} $entry -> layer number datatype]} {
    fail "unexpected layer map entry $entry"
  }
  if {$layer in $removed} {
    puts "derive_layers: removed from the KLayout layer map: $entry"
    lappend gds_numbers $number
  } else {
    lappend entries $entry
  }
}
set lyt [string map [list $map [join $entries ";"]] $lyt]
set connections {}
foreach line [split $lyt "\n"] {
  if {[regexp {<(connection|symbols)>} $line] && [names_layer $line $removed] ne ""} {
    continue
  }
  lappend connections $line
}
set lyt [join $connections "\n"]
set tech_path [file normalize [file join $out lef asap7_tech_m7.lef]]
regsub {<lef-files>[^<]*</lef-files>} $lyt "<lef-files>$tech_path</lef-files>" lyt
regsub {<base-path>[^<]*</base-path>} $lyt "<base-path>[file normalize [file join $out KLayout]]</base-path>" lyt
emit [file join $out KLayout asap7.lyt] $lyt
file copy -force [file join $kit KLayout asap7.lyp] [file join $out KLayout asap7.lyp]

# Make variables for the flow
set gds_numbers [lsort -integer -unique $gds_numbers]
set out_path [file normalize $out]
emit [file join $out layers.mk] [join [list \
  "TECH_LEF := $out_path/lef/asap7_tech_m7.lef" \
  "SET_RC_TCL := $out_path/setRC.tcl" \
  "MAKE_TRACKS := $out_path/openRoad/make_tracks.tcl" \
  "ROUTING_LAYERS_TCL := $out_path/routing_layers.tcl" \
  "KLAYOUT_TECH_FILE := $out_path/KLayout/asap7.lyt" \
  "MIN_ROUTING_LAYER := M2" \
  "MIN_CLK_ROUTING_LAYER := M4" \
  "MAX_ROUTING_LAYER := $top_layer" \
  "ROUTING_LAYERS := $routing" \
  "REMOVED_LAYERS := $removed" \
  "REMOVED_GDS_LAYERS := $gds_numbers" \
  ""] "\n"]

puts "derive_layers: routing layers $routing, GDS layers $gds_numbers left out"
puts "derive_layers: wrote $out_path"
