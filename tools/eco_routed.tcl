# Timing repair on the routed database, a scripted stage of its own.
#
# Hold is repaired at global route on estimated wires, and the extracted ones differ by some tens of
# picoseconds along the spine. The routed database is therefore repaired again on extracted
# parasitics at both corners, and the changed nets are routed again. The SDC is read once the
# wires are extracted, so that the port budgets count from this layout's mean clock arrival. The
# 10 ps of setup margin cover the difference between this extraction and sign-off's.

# The detailed-route step bars no cells, so the flow's list is given again: without it the hold
# repair here took delay cells whose delay at the slow corner is three to four times that at the
# fast one, which closed the window between setup and hold on the fill inputs
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
read_sdc $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

repair_routed_timing -setup_margin 10 -hold_margin 5 -extract_args [list -ext_model_file $::env(RCX_RULES) -exact]
report_worst_slack -max
report_worst_slack -min

# hold on the input ports, as sign-off reads it
source $::env(PORT_HOLD_TCL)
