# Core clock insertion delay and skew of a layout database at one corner

read_db $::env(DATABASE)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)

set block [ord::get_db_block]
set problems {}

proc problem {text} {
  global problems
  lappend problems $text
}

# Every master needs a timing view at this corner, or its arcs drop out of
# the clock paths without a word.
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
foreach name [lsort [dict keys $masters]] {
  set master [dict get $masters $name]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  if {[get_lib_cells -quiet */$name] eq ""} {
    problem "no timing view of $name at $::env(CORNER)"
  }
}

# Parasitics
# A routed database is timed with extracted parasitics, from the sign-off
# run's SPEF when that is newer than the database, else from the router's
# own extraction. An unrouted one gets the placement estimate.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
if {!$routed} {
  estimate_parasitics -placement
  set parasitics "placement estimate"
} elseif {$spef ne "" && [file exists $spef] && [file mtime $spef] >= [file mtime $::env(DATABASE)]} {
  read_spef $spef
  set parasitics "SPEF [file tail $spef]"
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
  set parasitics "extracted"
}
set_propagated_clock [all_clocks]

proc is_clock_buffer {inst} {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

proc is_clock_gate {inst} {
  return [regexp {^ICG} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# The database keeps the escapes of a bus bit in a name, and the timer does not.
proc pin_name {iterm} {
  return [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Clock network of a port
# Buffers, inverters and clock gates pass the clock on. Every other pin that
# the clock reaches must be a clock pin, and is a sink.
proc clock_sinks {port} {
  global block clock_drivers
  set sinks {}
  set depth_of [dict create]
  set nets [list [list [[$block findBTerm $port] getNet] 0]]
  while {[llength $nets] > 0} {
    set next {}
    foreach entry $nets {
      lassign $entry net depth
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getSigType] ni {SIGNAL CLOCK}} {
          continue
        }
        set inst [$iterm getInst]
        set through [expr {[is_clock_buffer $inst]
                           || ([is_clock_gate $inst] && [[$iterm getMTerm] getName] eq "CLK")}]
        if {$through && [output_net $inst] ne "NULL"} {
          lappend next [list [output_net $inst] [expr {$depth + 1}]]
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
              dict set clock_drivers [pin_name $output] 1
            }
          }
        } elseif {[is_clock_gate $inst]} {
          problem "$port reaches the enable [pin_name $iterm]"
        } elseif {[get_property [get_pins [pin_name $iterm]] is_clock]} {
          lappend sinks [list [pin_name $iterm] [[$inst getMaster] isBlock]]
          dict set depth_of [pin_name $iterm] $depth
        } else {
          problem "$port reaches [pin_name $iterm], which is no clock pin"
        }
      }
    }
    set nets $next
  }
  return [list $sinks $depth_of]
}

set clock_drivers [dict create clk 1 aclk 1]
lassign [clock_sinks clk] core_sinks core_depth
lassign [clock_sinks aclk] fabric_sinks

# Every register and macro clock pin belongs to one of the two clocks.
set core_set [dict create]
foreach sink $core_sinks {
  dict set core_set [lindex $sink 0] 1
}
set fabric_set [dict create]
foreach sink $fabric_sinks {
  dict set fabric_set [lindex $sink 0] 1
}
set register_pins {}
foreach pin [all_registers -clock_pins] {
  lappend register_pins [get_full_name $pin]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {SIGNAL CLOCK} && ![$iterm isOutputSignal]
        && [get_property [get_pins [pin_name $iterm]] is_clock]} {
      lappend register_pins [pin_name $iterm]
    }
  }
}
set register_pins [lsort -unique $register_pins]
foreach pin $register_pins {
  set core [dict exists $core_set $pin]
  set fabric [dict exists $fabric_set $pin]
  if {!$core && !$fabric} {
    problem "$pin is clocked by neither clk nor aclk"
  } elseif {$core && $fabric} {
    problem "$pin is clocked by both clk and aclk"
  }
}

# Every net of the clock networks carries extracted parasitics. The
# placement estimate annotates nothing, so there is nothing to check.
if {$routed} {
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  foreach line [split $annotation "\n"] {
    if {[regexp {^\s*(\S+)} $line -> pin] && [dict exists $clock_drivers [string map {\\ ""} $pin]]} {
      problem "the clock net driven by $pin has no parasitics"
    }
  }
  if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    problem "the parasitic annotation report was not read"
  }
}

# A sink right on the port net means that no tree was built.
set unbuffered [llength [lsearch -all [dict values $core_depth] 0]]
if {$unbuffered > 0} {
  problem "$unbuffered core clock pins hang on the clk port net, so no tree was built"
}

# Arrivals
# The late arrival carries the late derate and the early one the early
# derate, so the skew is the widest window that two sinks can see.
set macro_pins [llength [lsearch -all -index 1 $core_sinks 1]]
set latest ""
set earliest ""
foreach sink $core_sinks {
  set pin [lindex $sink 0]
  set late [get_property [get_pins $pin] arrival_max_rise]
  set early [get_property [get_pins $pin] arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
    problem "$pin has no clock arrival ($early, $late)"
    continue
  }
  if {$latest eq "" || $late > [lindex $latest 0]} {
    set latest [list $late $pin]
  }
  if {$earliest eq "" || $early < [lindex $earliest 0]} {
    set earliest [list $early $pin]
  }
}
if {[llength $core_sinks] == 0} {
  problem "clk reaches no clock pin"
}

# Report
# It is written whole at the end, so that a run that stops leaves none.
set report_file $::env(REPORT)
set report [open $report_file.partial w]
puts $report "corner $::env(CORNER)"
puts $report "database $::env(DATABASE)"
puts $report "parasitics $parasitics"
puts $report [format "sinks %d registers %d macro_pins %d" [llength $core_sinks] \
                [expr {[llength $core_sinks] - $macro_pins}] $macro_pins]
puts $report [format "fabric_sinks %d" [llength $fabric_sinks]]
if {$latest ne "" && $earliest ne ""} {
  puts $report [format "insertion_ps %.1f %s" {*}$latest]
  puts $report [format "earliest_ps %.1f %s" {*}$earliest]
  puts $report [format "skew_ps %.1f" [expr {[lindex $latest 0] - [lindex $earliest 0]}]]
}
foreach text $problems {
  puts $report "problem $text"
}
close $report
file rename -force $report_file.partial $report_file
puts "clock_tree: $::env(CORNER) done, [llength $problems] problems"
