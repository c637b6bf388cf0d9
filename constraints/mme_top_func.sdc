# functional operation: the tester holds scan enable low outside the shift, so every scan flop
# takes its D input and every clock gate follows its own enable
set_case_analysis 0 [get_ports scan_en]
# test mode is low outside test, so the reset synchronizers are not bypassed
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] mme_top_func_budgets.sdc]
