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

puts [format "%-6s %-8s %7s %9s %9s %9s %9s" clock level flops "min ps" "mean ps" "max ps" "skew ps"]
set means {}
foreach key [lsort [dict keys $arrivals]] {
  lassign $key clock group
  set times [dict get $arrivals $key]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  if {$group ne "top"} { dict lappend means $clock $mean }
  puts [format "%-6s %-8s %7d %9.1f %9.1f %9.1f %9.1f" $clock $group [llength $times] $low $mean $high [expr {$high - $low}]]
}
dict for {clock values} $means {
  puts [format "%s: the partitions' mean insertion spreads over %.1f ps" $clock \
    [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
}
