# Timing repair against the built tree. The SDC is read again, so that the port budgets count from
# the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Placement repair took the buffer off some ports, so that the port met logic directly. Each such
# port gets a buffer again, kept from later repairs.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk hclk}} continue
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]] && ![[[$iterm getInst] getMaster] isBlock]} { set bare 1 }
  }
  if {!$bare} continue
  set name [$bterm getName]
  set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets -of_objects [get_ports $name]] \
    -buffer_name port_buffer -net_name port_net]
  set_dont_touch $buffer
  utl::info FLW 62 "Port $name buffered again."
}
detailed_placement
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
