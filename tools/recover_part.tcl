# The detailed-route step bars no cells, so the flow's list is given again
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
read_sdc $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# power recovery
# Cells with slack are sized down or moved to a slower threshold voltage in place. Sign-off has read
# setup 6 to 11 ps better than this extraction, so 8 ps are kept. The recovery gives nothing back
# where the routed worst slack is under about 25 ps: trial layouts at 13 and 24 ps kept every cell.
follow_edits
repair_timing -recover_power 100 -setup_margin 8 -hold_margin 6
follow_edits -detailed -extract_args [list -ext_model_file $::env(RCX_RULES) -exact]
report_worst_slack -max
report_worst_slack -min

# hold and limits after the recovery
repair_routed_timing -setup_margin 4 -hold_margin 6 -extract_args [list -ext_model_file $::env(RCX_RULES) -exact]
report_worst_slack -max
report_worst_slack -min
