# Scan insertion for fbcd: flop swap, first placement and stitching by location

read_db $::env(LAYOUT_DIR)/pdn.odb
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list cell $iterm]
    }
  }
  return {}
}

proc is_reset_sync_flop {inst} {
  return [regexp {(^|[./])stage[12]_n($|[^A-Za-z0-9_])} [$inst getName]]
}

proc is_first_sync_stage {inst} {
  return [regexp {(^|[./])stage1($|[^A-Za-z0-9_])} [$inst getName]]
}

# Flop swap
# The kit's DFFHQN and SDFH flops both drive QN as the inverse of the stored
# data, so the swap keeps the function. Flops with a Q output, or with set
# and reset, have no scan twin and stop the run.
set to_swap {}
set swapped 0
set reset_sync_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp {^(DFF|SDF|DHL|DLL)} $name]} {
    continue
  }
  if {[is_reset_sync_flop $inst]} {
    lappend reset_sync_flops [$inst getName]
    continue
  }
  if {[regexp {^SDF[HL]x} $name]} {
    continue
  }
  if {![regexp {^DFF([HL])QNx([0-9]+)_(.*)$} $name -> edge drive flavor]} {
    error "scan: [$inst getName] is a $name, which has no scan twin"
  }
  lappend to_swap [list $inst [$db findMaster "SDF${edge}x${drive}_$flavor"]]
}

# The scan flop has two pins more, which swapMaster refuses, so each flop is
# made anew under its own name with its nets and its placement group.
foreach entry $to_swap {
  lassign $entry inst scan_master
  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  incr swapped
}
global_connect
set first_stages [llength [lsearch -all -regexp $reset_sync_flops {stage1_n}]]
if {$first_stages == 0 || 2 * $first_stages != [llength $reset_sync_flops]} {
  error "scan: found [llength $reset_sync_flops] reset synchronizer flops, $first_stages of them first stages"
}
puts "scan: $swapped flops swapped to scan flops, [llength $reset_sync_flops] reset synchronizer flops kept"

# Scan enable
# Every test enable, of the clock gates and of the scan flops, hangs on one
# buffer behind the scan_en port, so that repair after placement sees a cell
# with thousands of loads and builds its buffer tree.
set enable_port [$block findBTerm scan_en]
set port_net [$enable_port getNet]
if {$port_net eq "NULL"} {
  set port_net [odb::dbNet_create $block scan_en]
  $enable_port connect $port_net
}
set enable_net [odb::dbNet_create $block scan_en_tree]
set enable_buffer [odb::dbInst_create $block [$db findMaster $::env(SCAN_ENABLE_BUFFER)] scan_en_root]
[$enable_buffer findITerm A] connect $port_net
[$enable_buffer findITerm Y] connect $enable_net
set box [$enable_port getBBox]
$enable_buffer setLocation [$box xMin] [[$block getCoreArea] yMin]
$enable_buffer setPlacementStatus PLACED

set scan_flops {}
set old_enable_nets {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set test_enable [$inst findITerm SE]
  if {$test_enable eq "NULL"} {
    continue
  }
  if {[regexp {^ICG} $master_name]} {
    set net [$test_enable getNet]
    lappend old_enable_nets $net
    while {$net ne "NULL" && $net ne $port_net} {
      set driver [driver_of $net]
      if {[lindex $driver 0] ne "cell" || ![regexp {^BUF} [[[lindex $driver 1] getInst] getMaster] getName]]} {
        error "scan: the test enable of [$inst getName] does not come from scan_en"
      }
      set net [[[[lindex $driver 1] getInst] findITerm A] getNet]
    }
  } elseif {[regexp {^SDF[HL]x} $master_name]} {
    lappend scan_flops $inst
  } else {
    continue
  }
  $test_enable connect $enable_net
}

# Port buffers that drove only the clock gates' test enables are left
# without a load, and go.
foreach net [lsort -unique $old_enable_nets] {
  while {$net ne "NULL" && $net ne $port_net && [llength [$net getITerms]] == 1
         && [llength [$net getBTerms]] == 0 && [[lindex [$net getITerms] 0] isOutputSignal]} {
    set buffer [[lindex [$net getITerms] 0] getInst]
    set net [[$buffer findITerm A] getNet]
    odb::dbNet_destroy [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
  }
}
global_connect

# First placement
global_placement -density $::env(PLACE_DENSITY)

# Clock domain of each scan flop
# The clock pin is traced back through clock gates and buffers to a port.
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [driver_of $net]
    if {[lindex $driver 0] eq "port"} {
      return [lindex $driver 1]
    }
    if {[llength $driver] == 0} {
      return ""
    }
    set inst [[lindex $driver 1] getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set iterm $next
  }
  return ""
}

set domains [dict create]
foreach inst $scan_flops {
  set port [clock_port [$inst findITerm CLK]]
  if {$port eq ""} {
    error "scan: the clock of [$inst getName] comes from no port"
  }
  dict lappend domains $port $inst
}

# Chains for each domain
# Chains are divided so that the longest is as short as it can be, and
# each domain has at least one. Lengths within a domain differ by one at most.
set chain_count $::env(SCAN_CHAINS)
if {[dict size $domains] > $chain_count} {
  error "scan: [dict size $domains] clock domains for $chain_count chains"
}
set chains_of [dict create]
dict for {port flops} $domains {
  dict set chains_of $port 1
}
for {set spare [expr {$chain_count - [dict size $domains]}]} {$spare > 0} {incr spare -1} {
  set longest ""
  set longest_length 0
  dict for {port flops} $domains {
    set length [expr {ceil(double([llength $flops]) / [dict get $chains_of $port])}]
    if {$length > $longest_length} {
      set longest $port
      set longest_length $length
    }
  }
  dict incr chains_of $longest
}

proc location {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Each chain takes a stripe of the die and runs up and down columns about
# 10 um wide, an even number of them, so that it starts and ends at the
# south edge, where the scan pins are.
proc serpentine {flops} {
  set by_x [lsort -real -index 1 [lmap inst $flops {list $inst [lindex [location $inst] 0] [lindex [location $inst] 1]}]]
  set span [expr {[lindex $by_x end 1] - [lindex $by_x 0 1]}]
  set columns [expr {max(2, 2 * int(round($span / 20.0)))}]
  set per_column [expr {int(ceil(double([llength $by_x]) / $columns))}]
  set ordered {}
  for {set column 0} {$column < $columns} {incr column} {
    set part [lrange $by_x [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]
    set direction [expr {$column % 2 == 0 ? "-increasing" : "-decreasing"}]
    foreach entry [lsort -real $direction -index 2 $part] {
      lappend ordered [lindex $entry 0]
    }
  }
  return $ordered
}

# Domains with more flops take the lower chain numbers, so the core's chains
# come first and the fabric's last, as the constraints expect.
set ranked [lsort -integer -decreasing -index 1 [lmap port [dict keys $domains] {list $port [llength [dict get $domains $port]]}]]
set chains {}
foreach entry $ranked {
  set port [lindex $entry 0]
  set flops [dict get $domains $port]
  set count [dict get $chains_of $port]
  set by_x [lmap entry [lsort -real -index 1 [lmap inst $flops {list $inst [lindex [location $inst] 0]}]] {lindex $entry 0}]
  set total [llength $by_x]
  set start 0
  for {set index 0} {$index < $count} {incr index} {
    set end [expr {($index + 1) * $total / $count}]
    set order [serpentine [lrange $by_x $start [expr {$end - 1}]]]
    set start $end

    # A chain must not end on a synchronizer's first stage
    if {[is_first_sync_stage [lindex $order end]]} {
      for {set position [expr {[llength $order] - 2}]} {$position >= 0} {incr position -1} {
        if {![is_first_sync_stage [lindex $order $position]]} {
          break
        }
      }
      if {$position < 0} {
        error "scan: a chain of $port holds only first synchronizer stages"
      }
      set last [lindex $order $position]
      set order [concat [lreplace $order $position $position] [list $last]]
    }

    set centre 0.0
    foreach inst $order {
      set centre [expr {$centre + [lindex [location $inst] 0]}]
    }
    lappend chains [list [lsearch -index 0 $ranked $port] [expr {$centre / [llength $order]}] $port $order]
  }
}

# Stitching
# Within a domain, chains go to the scan ports from west to east. Each scan
# output keeps the port buffer that synthesis put behind the tied-off port,
# where there is one.
proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: the netlist has no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  global block
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
    $output connect $net
  }
  return $net
}

proc drive_scan_out {port_name source_net flavor} {
  global block db
  set net [port_net $port_name]
  set driver [driver_of $net]
  if {[lindex $driver 0] eq "cell"} {
    set inst [[lindex $driver 1] getInst]
    set input [$inst findITerm A]
    if {[regexp {^BUF} [[$inst getMaster] getName]] && $input ne "NULL"} {
      $input disconnect
      $input connect $source_net
      return
    }
    [lindex $driver 1] disconnect
  }
  set buffer [odb::dbInst_create $block [$db findMaster "BUFx2_ASAP7_75t_$flavor"] "${port_name}_buffer"]
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm Y] connect $net
  set box [[$block findBTerm $port_name] getBBox]
  $buffer setLocation [$box xMin] [expr {[[$block getCoreArea] yMin]}]
  $buffer setPlacementStatus PLACED
}

set chains [lsort -integer -index 0 [lsort -real -index 1 $chains]]
set chain_file $::env(LAYOUT_DIR)/scan_chains.txt
set out [open $chain_file w]
puts $out "# Scan chains of $::env(DESIGN), from scan_in to scan_out. Every stage inverts (QN)."
puts $out "# chain INDEX DOMAIN SCAN_IN SCAN_OUT LENGTH, then one flop a line"
set index 0
foreach chain $chains {
  lassign $chain rank centre port order
  set scan_in "scan_in\[$index\]"
  set scan_out "scan_out\[$index\]"
  set previous [port_net $scan_in]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }
  regexp {_([A-Z]+)$} [[[lindex $order 0] getMaster] getName] -> flavor
  drive_scan_out $scan_out $previous $flavor
  puts $out "chain $index $port $scan_in $scan_out [llength $order]"
  foreach inst $order {
    puts $out [$inst getName]
  }
  puts [format "scan: chain %d on %s, %d flops, centre at x = %.1f um" $index $port [llength $order] $centre]
  incr index
}
close $out

# Tie cells left without a load
foreach inst [$block getInsts] {
  if {![regexp {^TIE} [[$inst getMaster] getName]]} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $inst
  }
}

write_db $::env(LAYOUT_DIR)/scan.odb
write_def $::env(LAYOUT_DIR)/scan.def
