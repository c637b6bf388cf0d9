# gatesyn script, run by tools.mk with the level's settings in the environment
set design $::env(DESIGN)
set out $::env(SYNTH_DIR)
file mkdir $out

set_thread_count $::env(NUM_CORES)

# libraries: slow corner, every threshold voltage the level allows, macros last
read_liberty -dont_use $::env(DONT_USE_CELLS) {*}$::env(SYNTH_LIBS)
read_lef {*}$::env(SYNTH_LEFS)

set boxes {}
foreach module $::env(SYNTH_BLACKBOXES) { lappend boxes -blackbox $module }
read_rtl -top $design {*}$boxes {*}$::env(RTL_FILES)

# every register of the source stays, and holds its own polarity, for the sign-off and equivalence checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SLVT is priced for its leakage, so that the thermal budget's quarter of the cells is kept
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# the instantiated clock gates stay, also where the enable is constant
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} { set_dont_touch $gates }

synthesize -stages $out/stages
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
write_netlist $out/$design.v
