# one level's delivered views in one mode and corner, against its sign-off run
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set tolerance $::env(TOLERANCE_PS)
set label "$level $mode $corner"

proc give_up {text} {
  puts "FAIL $::label: $text"
  exit 1
}

foreach name {LIBS NETLIST SPEF SDC REPORT REPORT_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { give_up "$name is not set" }
}
foreach file [concat $::env(LIBS) $::env(NETLIST) $::env(SPEF) $::env(SDC) $::env(REPORT)] {
  if {![file readable $file]} { give_up "$file is missing" }
}

# Sign-off's worst slack of each kind, the ports' own checks counted in. The figures hold it to the
# femtosecond, whereas the items' text rounds it to five digits.
if {[catch {exec python3 -c {
import json, sys
report, mode, corner = sys.argv[1:]
figures = json.load(open(report))["checks"]["slack"]["figures"]
for kind in ("setup", "hold"):
    print(1000 * figures[f"{kind}_slack_{mode}_{corner}_ns"]["value"])
} $::env(REPORT) $mode $corner} figures]} {
  give_up "no sign-off figures: $figures"
}
lassign $figures signoff_setup signoff_hold

foreach lib $::env(LIBS) { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design $level
read_spef $::env(SPEF)

# every driver that has a load must have its wire
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  give_up "report_parasitic_annotation gave no count of unannotated drivers"
}
set bare {}
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)\s*$} $line -> name]} continue
  if {[llength [get_pins -quiet $name]]} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    give_up "unannotated driver $name is neither a pin nor a port"
  }
  if {$net in {{} NULL}} continue
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] ||
      [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
    lappend bare $name
  }
}

# The SDC is read with the timer's warnings counted, because an object that it names and the
# netlist lacks is only a warning, and the constraint is then dropped.
set ::sdc_warnings {}
rename ::sta::sta_warn ::sta::sta_warn_counted
proc ::sta::sta_warn {id text} {
  lappend ::sdc_warnings "$id $text"
  ::sta::sta_warn_counted $id $text
}
set stopped [catch {read_sdc $::env(SDC)} message]
rename ::sta::sta_warn {}
rename ::sta::sta_warn_counted ::sta::sta_warn
if {$stopped} { give_up "the SDC stopped at: $message, after [llength $::sdc_warnings] warnings" }

foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} { give_up "clock [get_name $clock] is ideal in the SDC" }
}

# the kit's libraries give times in ps, and the first one read sets the unit
if {abs([sta::unit_scale time] - 1e-12) > 1e-15} { give_up "the time unit is [sta::unit_scale time] s, not 1 ps" }
set setup [worst_slack -max]
set hold [worst_slack -min]
set status 0
foreach {kind ours theirs} [list setup $setup $signoff_setup hold $hold $signoff_hold] {
  set difference [expr {$ours - $theirs}]
  set result [expr {abs($difference) <= $tolerance ? "PASS" : "FAIL"}]
  if {$result eq "FAIL"} { set status 1 }
  puts [format "%s %s %-5s %9.3f ps, sign-off %9.3f ps, difference %7.3f ps (tolerance %s ps)" \
    $result $label $kind $ours $theirs $difference $tolerance]
}

set result [expr {[llength $bare] ? "FAIL" : "PASS"}]
if {[llength $bare]} { set status 1 }
puts "$result $label parasitics: [llength $bare] driven nets without a wire[expr {[llength $bare] ? ", such as [lrange $bare 0 2]" : ""}]"
set result [expr {[llength $::sdc_warnings] ? "FAIL" : "PASS"}]
if {[llength $::sdc_warnings]} { set status 1 }
puts "$result $label constraints: [llength $::sdc_warnings] warnings on reading[expr {[llength $::sdc_warnings] ? ", first [lindex $::sdc_warnings 0]" : ""}]"

report_checks -path_delay max -group_path_count 3 -digits 3 > $::env(REPORT_DIR)/${level}_${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 3 > $::env(REPORT_DIR)/${level}_${mode}_${corner}_hold.rpt
exit $status
