# one mode of a saved stage, with wires estimated from the placement
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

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
puts $summary "cells $cells"
puts $summary "flops $flops"
puts $summary [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
puts $summary [format "area_um2 %.0f" $area]
puts $summary [format "utilization_pct %.1f" [expr {100.0 * $area / $core_area}]]
close $summary
puts [read [open $out/$mode.summary]]

if {[info exists ::env(REPORT_DEF)]} { write_def $::env(REPORT_DEF) }
