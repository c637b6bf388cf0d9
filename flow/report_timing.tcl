# one mode of a saved stage: wires estimated from the placement, or from the global route, or
# extracted from the detailed route
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "place"}]
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
# the wires first: behind a tree, the SDC's port budgets count from the registers' mean clock
# arrival, which the wires move
source $::env(PLATFORM_DIR)/setRC.tcl
switch $stage {
  place - cts { estimate_parasitics -placement }
  grt { estimate_parasitics -global_routing }
  default { extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES) }
}
read_sdc $::env(REPORT_SDC)
if {$stage ne "place"} {
  set_propagated_clock [all_clocks]
}

set mode $::env(REPORT_MODE)
set out $::env(REPORT_DIR)
file mkdir $out

report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins} -digits 1 > $out/$mode.setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out/$mode.hold.rpt
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $out/$mode.check_setup.rpt

set cells 0
set slvt 0
set flops 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} continue
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master getType] in {CORE_WELLTAP ENDCAP}} continue
  if {![$master isBlock]} {
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    if {[regexp {^(SDF|DFF)} [$master getName]]} { incr flops }
  }
}
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

set summary [open $out/$mode.summary w]
puts $summary "mode $mode"
puts $summary [format "wns %.1f" [sta::worst_slack -max]]
puts $summary [format "tns %.1f" [sta::total_negative_slack -max]]
puts $summary [format "hold_wns %.1f" [sta::worst_slack -min]]
foreach scene [sta::scenes] {
  set name [$scene name]
  puts $summary [format "wns_$name %.1f" [expr {1e12 * [sta::worst_slack_scene $scene max]}]]
  puts $summary [format "tns_$name %.1f" [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}]]
  puts $summary [format "hold_wns_$name %.1f" [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
  puts $summary [format "hold_tns_$name %.1f" [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
}
puts $summary "cells $cells"
puts $summary "flops $flops"
puts $summary [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
puts $summary [format "area_um2 %.0f" $area]
puts $summary [format "utilization_pct %.1f" [expr {100.0 * $area / $core_area}]]
close $summary
puts [read [open $out/$mode.summary]]

if {[info exists ::env(REPORT_DEF)]} { write_def $::env(REPORT_DEF) }
