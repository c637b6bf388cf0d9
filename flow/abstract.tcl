# one corner a session (CORNER), because with several loaded the fast view takes the slow
# clock-to-output. The SDC is a copy without set_driving_cell, which the timing model would count
# into every arc.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ABSTRACT_ODB)
read_sdc $::env(ABSTRACT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set out $::env(ABSTRACT_DIR)
file mkdir $out
set_clock_latency -source 0 [all_clocks]
write_timing_model $out/$::env(DESIGN_NAME)_$::env(CORNER).lib
write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN_NAME).lef
