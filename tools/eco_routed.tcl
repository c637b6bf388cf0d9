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

# Power recovery: cells with setup slack above the floor are downsized, then the changed nets are
# routed again. Setup keeps 15 ps here, the job's 5 ps at sign-off plus the 10 ps that the repair
# above keeps for this extraction against sign-off's, and hold keeps the repair's 5 ps. The cells on
# paths from and to the ports are held, so that recovery takes nothing from the port budgets, whose
# input hold reads up to 8 ps better here than at sign-off. Where recovery costs slack, the router
# takes it back whole (RSZ-9930).
set held {}
foreach cell [concat [get_fanout -from [all_inputs -no_clocks] -only_cells] [get_fanin -to [all_outputs] -only_cells]] {
  set inst [[ord::get_db_block] findInst [get_full_name $cell]]
  if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
  $inst setDoNotTouch 1
  lappend held $inst
}
utl::info FLW 86 "Power recovery leaves [llength $held] cells on port paths alone."
follow_edits
repair_timing -recover_power 100 -setup_margin 15 -hold_margin 5
follow_edits -detailed -extract_args [list -ext_model_file $::env(RCX_RULES) -exact]
global_route -end_incremental
foreach inst $held { $inst setDoNotTouch 0 }
report_worst_slack -max
report_worst_slack -min
repair_routed_timing -setup_margin 10 -hold_margin 5 -extract_args [list -ext_model_file $::env(RCX_RULES) -exact]
report_worst_slack -max
report_worst_slack -min

