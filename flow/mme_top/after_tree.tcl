# Timing repair against the built tree. The SDC is read again, so that the port budgets count from
# the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
