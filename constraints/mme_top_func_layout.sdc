# test mode is held low in layout as in sign-off. Its loads are the reset synchronizers' bypass, a
# path of the shift mode alone, and the partitions' test inputs. Left free, it would also be timed
# through the port reset to fill_ready across the whole spine.
set_case_analysis 0 [get_ports test_mode]

# the flow reads a copy of this file, so the shared part is found by the flow's settings
source [file join $::env(CONSTRAINTS_DIR) mme_top_func_budgets.sdc]

# Scan enable stays free here, so that layout buffers it and repairs its hold against both clocks.
# It changes only while the tester runs the clocks at the 10 ns shift period, so its paths are
# bounded by that period less the port's 30%, not by one clk period. The shift mode times the same
# paths at 10 ns with no exception.
set_max_delay [expr {0.7 * 10000}] -from [get_ports scan_en]
