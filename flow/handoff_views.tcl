# one corner a session, since with several loaded the fast model takes the slow clock-to-output
foreach lib $::env(HANDOFF_LIBS) { read_liberty $lib }
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
source $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

set_clock_latency -source 0 [all_clocks]
write_timing_model $::env(HANDOFF_LIB)
