set period 10000

# the tester holds scan enable and test mode high through the shift
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] mme_part_func_layout.sdc]
