set period 10000

# Test mode is held high through the shift and the capture. Scan enable stays free, so that the
# shift, the capture and scan enable's own paths are all timed.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] mme_part_func_layout.sdc]
