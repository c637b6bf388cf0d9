# Placement of the new cells, repair and routing of the changed nets, with the router's own
# commands. The start's cells are locked and untouchable by now, so repair only adds cells.
set ::clock_tree_built 1
set placed [follow_edits]
utl::info FLW 151 "ECO placed and globally routed: $placed"

# the SDC after the wires, so that the port budgets count from this layout's clock arrival; the
# changed nets have only global routes yet
estimate_parasitics -global_routing
read_sdc $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves -skip_pin_swap
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_cell_moves
set placed [follow_edits]
utl::info FLW 153 "ECO repair placed and globally routed: $placed"
set routed [follow_edits -detailed -extract_args [list -ext_model_file $::env(RCX_RULES)]]
utl::info FLW 152 "ECO routed: $routed"
global_route -end_incremental
report_worst_slack -max
report_worst_slack -min

repair_routed_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
  -repair_args {-skip_cell_moves -skip_pin_swap} -hold_args {-skip_cell_moves} \
  -extract_args [list -ext_model_file $::env(RCX_RULES) -exact]
report_worst_slack -max
report_worst_slack -min
