# Placed cells of a faster grade's trial layout in OpenROAD's GUI, at global
# routing, with the wires left out and the instances of the clk endpoints
# within the trial's window of slack highlighted: failing ones in the first
# colour, the rest in the second

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(LAYOUT_DIR)/trial.def
foreach control {"Nets/Power" "Nets/Ground" "Nets/Signal" "Nets/Clock" "Nets/Reset" "Nets/Scan"} {
  gui::set_display_controls $control visible false
}

set block [ord::get_db_block]
set table [open $::env(LAYOUT_DIR)/trial_endpoints.tsv]
gets $table header
if {$header ne "endpoint\tx_um\ty_um\tslack_ps\tunit\tkind\tstartpoint"} {
  error "picture: trial_endpoints.tsv has the header '$header'"
}
set marked 0
set ports 0
while {[gets $table line] >= 0} {
  lassign [split $line \t] endpoint x y slack unit kind
  set group [expr {$slack < 0.0 ? 0 : 1}]
  if {[$block findBTerm $endpoint] ne "NULL"} {
    incr ports
    continue
  }
  # The timer names instances without the escapes that the database keeps.
  set inst_name [join [lrange [split $endpoint /] 0 end-1] /]
  set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  if {$inst eq "NULL"} {
    error "picture: no instance $inst_name of endpoint $endpoint"
  }
  select -type Inst -name [$inst getName] -highlight $group
  incr marked
}
close $table
puts "picture: $marked critical endpoint instances highlighted, $ports critical output ports not marked"

set die [$block getDieArea]
save_image -area [list 0 0 [expr {double([$die xMax]) / [$block getDbUnitsPerMicron]}] \
                    [expr {double([$die yMax]) / [$block getDbUnitsPerMicron]}]] \
  -resolution 0.2 $::env(LAYOUT_PICTURE)
exit
