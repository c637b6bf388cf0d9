# Functional operation. The tester leaves scan enable and test mode low, so every scan flop takes
# its D input and every clock gate follows its own enable. Test mode reaches no logic inside the
# partition and is held so that its port is constant as at the top.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

set period 943
source [file join [file dirname [info script]] mme_part_func_layout.sdc]
