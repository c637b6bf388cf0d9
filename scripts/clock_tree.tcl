# insertion delay and skew of each clock at each level of the cluster, from the final layouts with
# their parasitics, in functional mode at one corner
set check clock_tree
set corner $::env(CORNER)
source [file join [file dirname [info script]] flat_load.tcl]
if {$::env(PARASITICS) eq "extracted" && [llength $unannotated]} { give_up "[llength $unannotated] drivers lack parasitics" }

set ::clock_tree_built 1
source constraints/mme_top_func.sdc
set_propagated_clock [all_clocks]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# the rising-edge arrival at every register's clock pin, midway between early and late
set arrivals {}
foreach pin [all_registers -clock_pins] {
  with_output_to_variable text { report_arrival $pin }
  if {![regexp {\((\S+) \^\) r ([-\d.]+):([-\d.]+)} $text -> clock early late]} continue
  set name [get_full_name $pin]
  if {[regexp {^(u_part[0-7])/} $name -> instance]} { set group $instance } else { set group top }
  dict lappend arrivals [list $clock $group] [expr {($early + $late) / 2}]
}
if {![dict size $arrivals]} { give_up "no register has a clock arrival" }

# The top's mean per clock, then each level against it: the port budgets count from the mean of all
# registers, so every partition's mean must lie within 2% of the period of the top's.
set top_mean {}
dict for {key times} $arrivals {
  lassign $key clock group
  if {$group eq "top"} { dict set top_mean $clock [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] }
}
puts [format "%-6s %-8s %7s %9s %9s %9s %9s %9s" clock level flops "min ps" "mean ps" "max ps" "skew ps" "to top ps"]
set means {}
set failures 0
foreach key [lsort [dict keys $arrivals]] {
  lassign $key clock group
  set times [dict get $arrivals $key]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set offset [expr {$mean - [dict get $top_mean $clock]}]
  set bound [expr {0.02 * [get_property [get_clocks $clock] period]}]
  set verdict [expr {abs($offset) <= $bound ? "" : "  FAIL"}]
  if {$verdict ne ""} { incr failures }
  if {$group ne "top"} { dict lappend means $clock $mean }
  puts [format "%-6s %-8s %7d %9.1f %9.1f %9.1f %9.1f %9.1f%s" $clock $group [llength $times] $low $mean $high \
    [expr {$high - $low}] $offset $verdict]
}
dict for {clock values} $means {
  puts [format "%s: the partitions' mean insertion spreads over %.1f ps" $clock \
    [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
}
if {$failures} {
  puts "clock_tree: FAIL, $failures levels' mean arrival more than 2% of the period from the top's"
  exit 1
}
puts "clock_tree: pass, every level's mean arrival within 2% of the period of the top's"
