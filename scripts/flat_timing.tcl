# flat timing of the cluster for one mode and one corner
set check flat_timing
set mode $::env(MODE)
set corner $::env(CORNER)
set parasitics $::env(PARASITICS)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
file delete $report_dir/${mode}_${corner}.result
source [file join [file dirname [info script]] flat_load.tcl]

# extracted parasitics come with the tree, and the SDC takes its port budgets from the propagated
# clocks. Placed netlists have no tree yet, so their clocks stay ideal.
set ::clock_tree_built [expr {$parasitics eq "extracted"}]
source constraints/mme_top_$mode.sdc
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }

# the SRAM has only a typical view, so its delays get 10% either way
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

proc ps {seconds} { format %.1f [expr {$seconds * 1e12}] }

# the level that a pin belongs to: a partition instance or the top
proc owner {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_part[0-7])/} $name -> instance]} { return $instance }
  if {[regexp {^([^/]+)/[^/]+$} $name -> instance]} { return "top [lindex [split $instance .] 0]" }
  return "port $name"
}

proc describe {path} {
  if {$path eq ""} { return "none" }
  set from [get_property $path startpoint]
  set to [get_property $path endpoint]
  format "%s ps, %s to %s (%s to %s)" [ps [$path slack]] [owner $from] [owner $to] [get_full_name $from] [get_full_name $to]
}

# slack of the whole cluster; the libraries give times in ps, which the worst path confirms
set setup [worst_slack -max]
set hold [worst_slack -min]
set tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]

# the worst paths that cross a partition's boundary
set boundary [get_pins -of_objects [get_cells $partitions]]
set cross_setup [lindex [find_timing_paths -through $boundary -path_delay max -group_path_count 1 -sort_by_slack] 0]
set cross_hold [lindex [find_timing_paths -through $boundary -path_delay min -group_path_count 1 -sort_by_slack] 0]
set worst_setup [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
set worst_hold [lindex [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] 0]
if {$worst_setup eq "" || $worst_hold eq ""} { give_up "no constrained path" }
if {abs([ps [$worst_setup slack]] - $setup) > 0.5 || abs([ps [$worst_hold slack]] - $hold) > 0.5} {
  give_up "worst slacks of $setup and $hold are not in ps"
}

report_checks -through $boundary -path_delay max -group_path_count 5 -fields {slew capacitance} -digits 1 > $report_dir/${mode}_${corner}_boundary_setup.rpt
report_checks -through $boundary -path_delay min -group_path_count 5 -fields {slew capacitance} -digits 1 > $report_dir/${mode}_${corner}_boundary_hold.rpt
report_checks -path_delay max -group_path_count 5 -digits 1 > $report_dir/${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/${mode}_${corner}_hold.rpt

set tag [expr {$parasitics eq "extracted" ? "" : " ESTIMATE"}]
set failed [expr {$setup < 0 || $hold < 0 || [llength $unannotated]}]
set out [open $report_dir/${mode}_${corner}.result w]
puts $out [format "%-6s %-3s %9.1f %11.1f %9.1f %11.1f %6d  %s%s" $mode $corner $setup $tns $hold $hold_tns \
  [llength $unannotated] [expr {$failed ? "FAIL" : "ok"}] $tag]
puts $out "  setup across a boundary: [describe $cross_setup]"
puts $out "  hold across a boundary:  [describe $cross_hold]"
puts $out "  worst setup: [describe $worst_setup]"
puts $out "  worst hold:  [describe $worst_hold]"
close $out
