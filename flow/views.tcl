# Hand-off views of fbcd from the database after the ECO, one session each

set design $::env(DESIGN)
set views $::env(VIEWS_DIR)
set database $::env(LAYOUT_DIR)/eco.odb
set corner_libs [dict create ss LIB_FILES tt TYPICAL_LIB_FILES ff FAST_LIB_FILES]

switch $::env(VIEW) {
  layout {
    read_db $database

    # Abstract
    # The parent has no metal above M7 to cross the block on, so every layer
    # from M1 to M7 is blocked over the whole outline.
    write_abstract_lef -bloat_occupied_layers $views/$design.lef

    # The writer also blocks the cells' Vt implant layers. Nothing of the
    # parent lies over the block, so those obstructions are taken out and
    # only the routing layers stay blocked.
    set channel [open $views/$design.lef]
    set text [read $channel]
    close $channel
    if {![regexp -indices {\n\s*OBS\s*\n.*?\n\s*END\s*\n} $text span]} {
      error "views: the abstract has no obstructions"
    }
    set kept {}
    foreach group [regexp -all -inline {\s+LAYER\s+\S+\s*;(?:\s+RECT[^;]*;)*} [string range $text {*}$span]] {
      regexp {LAYER\s+(\S+)} $group -> layer
      set found [[ord::get_db_tech] findLayer $layer]
      if {$found eq "NULL" || [$found getType] eq "ROUTING"} {
        append kept $group
      }
    }
    set text [string replace $text {*}$span "\n  OBS$kept\n  END\n"]
    set channel [open $views/$design.lef w]
    puts -nonewline $channel $text
    close $channel

    # Netlist without tap and fill cells, and with them for a parent's LVS
    write_verilog -remove_cells $::env(PHYSICAL_CELLS) $views/$design.v
    write_verilog $views/${design}_physical.v

    # Routed database and DEF
    write_db $views/$design.odb
    write_def $views/$design.def
  }

  ss - tt - ff {
    set corner $::env(VIEW)
    foreach lib $::env([dict get $corner_libs $corner]) {
      read_liberty $lib
    }
    read_db $database
    read_spef $views/${design}_$corner.spef
    set ::clock_tree_built 1
    read_sdc $::env(VIEWS_SDC)
    set_propagated_clock [all_clocks]

    write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
  }

  func - shift {
    set mode $::env(VIEW)

    # All three corners are loaded, so that the port budgets count from the
    # register nearest the mean clock arrival at every corner.
    define_corners {*}[dict keys $corner_libs]
    dict for {corner variable} $corner_libs {
      foreach lib $::env($variable) {
        read_liberty -corner $corner $lib
      }
    }
    read_db $database
    foreach corner [dict keys $corner_libs] {
      read_spef -corner $corner $views/${design}_$corner.spef
    }
    set ::clock_tree_built 1
    read_sdc $::env([string toupper $mode]_SDC)
    set_propagated_clock [all_clocks]

    # write_sdc names the library of each driving cell, which is the slow
    # corner's here and missing at the others, so the name is taken out.
    write_sdc $views/${design}_$mode.sdc
    set channel [open $views/${design}_$mode.sdc]
    set text [read $channel]
    close $channel
    regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
    set channel [open $views/${design}_$mode.sdc w]
    puts -nonewline $channel $text
    close $channel
  }

  check {
    set problems {}
    proc problem {text} {
      global problems
      lappend problems $text
      puts "views: problem: $text"
    }

    # Netlist
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
      read_lef $lef
    }
    foreach lib $::env(LIB_FILES) {
      read_liberty $lib
    }
    read_verilog $views/$design.v
    link_design $design
    set block [ord::get_db_block]
    set masters [dict create]
    foreach inst [$block getInsts] {
      dict incr masters [[$inst getMaster] getName]
    }
    foreach name [dict keys $masters] {
      if {[get_lib_cells -quiet */$name] eq ""} {
        problem "netlist: no timing view of $name"
      }
      if {[regexp {^(TAPCELL|FILLER)} $name]} {
        problem "netlist: [dict get $masters $name] physical-only cells $name"
      }
    }
    set macros 0
    foreach inst [$block getInsts] {
      incr macros [[$inst getMaster] isBlock]
    }
    puts "views: netlist links with [llength [$block getInsts]] instances, $macros of them macros"
    set ports [lsort [lmap bterm [$block getBTerms] {$bterm getName}]]

    # Parasitics
    # A driver whose net has no load has no wire and no entry in the SPEF.
    # The three corners' files are sign-off's one extraction, so the slow
    # one stands for all.
    read_spef $views/${design}_ss.spef
    with_output_to_variable report {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.} \
            $report -> unannotated listed partial]} {
      error "views: no annotation figures in: $report"
    }
    set drivers [split [string trim $listed] \n]
    if {[llength $drivers] != $unannotated} {
      error "views: $unannotated unannotated drivers counted, [llength $drivers] listed"
    }
    set dangling 0
    foreach name $drivers {
      set net [get_nets -quiet -of_objects [get_pins [string trim $name]]]
      set ends [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net]]
                      + [llength [get_ports -quiet -of_objects $net]]}]
      if {$ends > 1} {
        problem "spef: net [get_full_name $net] has loads and no parasitics"
      } else {
        incr dangling
      }
    }
    if {$partial > 0} {
      problem "spef: $partial drivers partly annotated"
    }
    puts "views: SPEF annotates every net with a load, $dangling unloaded outputs have no wire"

    # Constraints as handed off
    set ::clock_tree_built 1
    read_sdc $views/${design}_func.sdc

    # Abstract
    read_lef $views/$design.lef
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
      error "views: the LEF has no macro $design"
    }
    set pins {}
    foreach mterm [$master getMTerms] {
      set shapes 0
      foreach mpin [$mterm getMPins] {
        incr shapes [llength [$mpin getGeometry]]
      }
      if {$shapes == 0} {
        problem "lef: pin [$mterm getName] has no shape"
      }
      lappend pins [$mterm getName]
    }
    foreach port [concat $ports VDD VSS] {
      if {$port ni $pins} {
        problem "lef: no pin $port"
      }
    }
    if {[llength $pins] != [llength $ports] + 2} {
      problem "lef: [llength $pins] pins against [llength $ports] ports and two supplies"
    }
    set blocked {}
    foreach box [$master getObstructions] {
      lappend blocked [[$box getTechLayer] getName]
    }
    set routing_layers {M1 M2 M3 M4 M5 M6 M7}
    foreach layer $routing_layers {
      if {$layer ni $blocked} {
        problem "lef: no obstruction on $layer"
      }
    }
    foreach layer [lsort -unique $blocked] {
      if {$layer ni $routing_layers} {
        problem "lef: obstruction on $layer"
      }
    }
    puts [format "views: LEF reads back, %.3f x %.3f um, %d pins, obstructions on %s" \
            [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] \
            [llength $pins] [lsort -unique $blocked]]

    # Pin edges and layers, as the floorplan places them
    # The core clock and its reset may sit on either edge within a tenth of
    # the outline from the north-east corner.
    set width [$master getWidth]
    set height [$master getHeight]
    set edge_rules {
      {^(req|tex)_} west
      {^(axi_|aclk$|arst_n$)} east
      {^(clk|rst_n)$} north-east
      {^scan_} south
    }
    set placed [dict create]
    foreach mterm [$master getMTerms] {
      set name [$mterm getName]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set wanted ""
      foreach {pattern edge} $edge_rules {
        if {[regexp $pattern $name]} {
          set wanted $edge
          break
        }
      }
      if {$wanted eq ""} {
        problem "lef: pin $name has no edge rule"
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [[$box getTechLayer] getName]
          set distances [dict create west [$box xMin] east [expr {$width - [$box xMax]}] \
                           south [$box yMin] north [expr {$height - [$box yMax]}]]
          set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
          if {$side in {west east}} {
            set layer_wanted $::env(PIN_LAYER_HORIZONTAL)
          } else {
            set layer_wanted $::env(PIN_LAYER_VERTICAL)
          }
          if {$wanted eq "north-east"} {
            set fits [expr {($side eq "north" && [$box xMin] >= 0.9 * $width)
                            || ($side eq "east" && [$box yMin] >= 0.9 * $height)}]
          } else {
            set fits [expr {$side eq $wanted}]
          }
          set where [format "(%.3f, %.3f)" [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
          if {!$fits} {
            problem "lef: pin $name at $where on the $side edge, wanted $wanted"
          } elseif {[dict get $distances $side] != 0} {
            problem [format "lef: pin %s at %s stops %.3f um short of the %s edge" \
                       $name $where [expr {[dict get $distances $side] / 1000.0}] $side]
          } elseif {$layer ne $layer_wanted} {
            problem "lef: pin $name on $layer, wanted $layer_wanted"
          } else {
            dict lappend placed "$wanted on $layer" $name
          }
        }
      }
    }
    puts "views: LEF pins on their edges: [join [lmap {group names} $placed {
      format {%d %s} [llength [lsort -unique $names]] $group}] {, }]"

    # Removed layers
    # The technology LEF of the reduced stack does not know them, so
    # read_lef would drop such a shape with a warning only. The file itself
    # is searched instead.
    set channel [open $views/$design.lef]
    set line_number 0
    set named 0
    while {[gets $channel line] >= 0} {
      incr line_number
      if {[regexp {^\s*LAYERS?\s+([^;]*)} $line -> names]} {
        foreach layer $names {
          if {$layer in {M8 M9 V7 V8}} {
            problem "lef: line $line_number names $layer"
            incr named
          }
        }
      }
    }
    close $channel
    if {$named == 0} {
      puts "views: LEF names no layer above M7 in $line_number lines"
    }

    # Timing models
    # A port may lack arcs only where the functional mode holds it constant
    # (tied outputs, the test controls) or where it drives nothing.
    foreach corner [dict keys $corner_libs] {
      read_liberty $views/${design}_$corner.lib
      set cell [get_lib_cells -quiet ${design}_$corner/$design]
      if {$cell eq ""} {
        problem "lib $corner: no cell $design"
        continue
      }
      set timed [dict create]
      set arcs 0
      foreach arc_set [$cell timing_arc_sets] {
        dict set timed [get_name [$arc_set from]] 1
        dict set timed [get_name [$arc_set to]] 1
        incr arcs
      }
      set names [lsort [lmap pin [get_lib_pins ${design}_$corner/$design/*] {get_name $pin}]]
      if {$names ne $ports} {
        problem "lib $corner: [llength $names] pins against [llength $ports] ports"
      }
      set constant 0
      set unloaded 0
      foreach name $ports {
        if {[dict exists $timed $name]} {
          continue
        }
        set port [get_ports $name]
        set net [get_nets -quiet -of_objects $port]
        if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
          incr constant
        } elseif {$net eq "" || [llength [get_pins -quiet -of_objects $net]] == 0} {
          incr unloaded
        } else {
          problem "lib $corner: port $name has no arc"
        }
      }
      puts [format "views: %s model reads back with %d arc sets, no arcs on %d constant and %d unloaded ports" \
              [string toupper $corner] $arcs $constant $unloaded]
    }

    if {[llength $problems]} {
      puts "views: [llength $problems] problems"
      exit 1
    }
    puts "views: every view reads back"
  }

  default {
    error "views: unknown view $::env(VIEW)"
  }
}
