# fbcd functional mode with the core clock at 1050 MHz (ps, fF)

set core_period 952
set fabric_period 1666
set test_level 0

# Port budgets
set filter_input 470
set filter_output 530
set fabric_input 900
set fabric_output 830

source [file join [file dirname [info script]] .. .. constraints fbcd_common.sdc]
