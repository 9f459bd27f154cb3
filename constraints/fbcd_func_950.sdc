# fbcd functional mode at a 950 MHz core clock (ps, fF), for the trial
# layout of a faster core grade. Only the core period differs from
# fbcd_func.sdc; the fabric clock and every port budget are the
# specification's.

set core_period 1053
set fabric_period 1666
set test_level 0

# Port budgets
set filter_input 470
set filter_output 530
set fabric_input 900
set fabric_output 830

source [file join [file dirname [info script]] fbcd_common.sdc]
