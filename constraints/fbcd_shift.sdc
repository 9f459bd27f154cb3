# fbcd scan shift mode (ps, fF)

set core_period 10000
set fabric_period 10000
set test_level 1

# Port budgets
set filter_input [expr {0.4 * $core_period}]
set filter_output [expr {0.4 * $core_period}]
set fabric_input [expr {0.4 * $fabric_period}]
set fabric_output [expr {0.4 * $fabric_period}]

source [file join [file dirname [info script]] fbcd_common.sdc]
