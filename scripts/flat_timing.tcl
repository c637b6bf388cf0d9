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
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]
source $sdc_dir/mme_top_$mode.sdc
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

# The worst paths that cross a partition's boundary, and the worst of all. Each path is described
# at once, because the next search frees the paths of the one before.
proc worst_path {side args} {
  lindex [find_timing_paths {*}$args -path_delay $side -group_path_count 1 -sort_by_slack] 0
}
set boundary [get_pins -of_objects [get_cells $partitions]]
set cross_setup [describe [worst_path max -through $boundary]]
set cross_hold [describe [worst_path min -through $boundary]]
foreach side {max min} kind {setup hold} {
  set path [worst_path $side]
  if {$path eq ""} { give_up "no constrained path" }
  if {abs([ps [$path slack]] - [set $kind]) > 0.5} { give_up "worst slacks of $setup and $hold are not in ps" }
  set worst_$kind [describe $path]
}

report_checks -through $boundary -path_delay max -group_path_count 5 -fields {slew capacitance} -digits 1 > $report_dir/${mode}_${corner}_boundary_setup.rpt
report_checks -through $boundary -path_delay min -group_path_count 5 -fields {slew capacitance} -digits 1 > $report_dir/${mode}_${corner}_boundary_hold.rpt
report_checks -path_delay max -group_path_count 5 -digits 1 > $report_dir/${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/${mode}_${corner}_hold.rpt

# Paths from scan enable into each clock's registers, in shift. A missing hold path fails too,
# because it means that the false hold paths between the clocks have taken them.
set scan_lines {}
set scan_failed 0
if {$mode eq "shift"} {
  foreach clock {clk hclk} {
    foreach side {max min} kind {setup hold} {
      set path [worst_path $side -from [get_ports scan_en] -to [get_clocks $clock]]
      if {$path eq "" || [$path slack] < 0} { set scan_failed 1 }
      lappend scan_lines [format "  scan_en into %s, %s: %s" $clock $kind [describe $path]]
    }
  }
  report_checks -from [get_ports scan_en] -path_delay min_max -group_path_count 5 -digits 1 > $report_dir/${mode}_${corner}_scan_en.rpt
}

set tag [expr {$parasitics eq "extracted" ? "" : " ESTIMATE"}]
set failed [expr {$setup < 0 || $hold < 0 || [llength $unannotated] || $scan_failed}]
set out [open $report_dir/${mode}_${corner}.result w]
puts $out [format "%-6s %-3s %9.1f %11.1f %9.1f %11.1f %6d  %s%s" $mode $corner $setup $tns $hold $hold_tns \
  [llength $unannotated] [expr {$failed ? "FAIL" : "ok"}] $tag]
puts $out "  setup across a boundary: $cross_setup"
puts $out "  hold across a boundary:  $cross_hold"
puts $out "  worst setup: $worst_setup"
puts $out "  worst hold:  $worst_hold"
foreach line $scan_lines { puts $out $line }
close $out
