# fbcd functional mode with the core clock at 900 MHz (ps, fF), and the filter's
# budgets at the share of the period that 470 and 530 ps take at 1,176 ps

set core_period 1111
set fabric_period 1666
set test_level 0

# Port budgets
set filter_input [expr {470.0 * $core_period / 1176}]
set filter_output [expr {530.0 * $core_period / 1176}]
set fabric_input 900
set fabric_output 830

source [file join [file dirname [info script]] .. .. constraints fbcd_common.sdc]
