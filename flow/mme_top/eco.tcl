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

# The fill spine's two clock gates sit near the root of the tree, so their clock pins see the clock
# well before the mean arrival, while their enables come from the fill inputs, whose budget counts
# from that mean. Their gating checks missed setup by some tens of picoseconds. Each gate's clock
# is delayed here by one buffer at its clock pin, which also moves the head and skid registers
# behind it later; sign-off holds registers on port paths within 5% of the period of the mean
# arrival, and a second buffer on the head gate put its registers 58 ps past the mean at the slow
# corner. The repair below then pads the hold paths that this shortens.
follow_edits
foreach {gate count} {u_fill.u_head_gate.u_icg 1 u_fill.u_skid_gate.u_icg 1} {
  set inst [[ord::get_db_block] findInst $gate]
  if {$inst eq "NULL"} { utl::error FLW 90 "Clock gate $gate is not in the design." }
  lassign [$inst getLocation] x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $gate/CLK] -location $location \
      -buffer_name gate_delay -net_name gate_delay_clk
  }
}
utl::info FLW 91 "Clock gates delayed: [follow_edits -detailed -extract_args [list -ext_model_file $::env(RCX_RULES)]]"

repair_routed_timing -setup_margin 10 -hold_margin 5 -extract_args [list -ext_model_file $::env(RCX_RULES) -exact]
report_worst_slack -max
report_worst_slack -min
