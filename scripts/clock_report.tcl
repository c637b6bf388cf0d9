# insertion and skew of the cluster's clocks at one corner, flat with both levels' parasitics, and the
# delay of the stacks in front of the partitions' clock pins
set check clock_report
set corner $::env(CORNER)
source [file join [file dirname [info script]] flat_load.tcl]
if {[llength $unannotated]} { give_up "[llength $unannotated] drivers lack parasitics" }

set ::clock_tree_built 1
source constraints/mme_top_func.sdc
set_propagated_clock [all_clocks]

# rising edge, midway between early and late, as the port budgets count it
proc arrival {pin} {
  with_output_to_variable text { report_arrival $pin }
  if {![regexp {\((\S+) \^\) r ([-\d.]+):([-\d.]+)} $text -> clock early late]} { return {} }
  list $clock [expr {($early + $late) / 2}] $early $late
}

# the partitions' clock pins, seen at the stack's output and at the first cells inside
set pin_arrival {}
puts [format "%-8s %-28s %-22s %9s %9s %9s" partition "stack cell" master "in ps" "out ps" "adds ps"]
foreach instance $partitions {
  set loads [get_pins -quiet -of_objects [get_nets $instance/clk] -filter "direction == input"]
  set inside {}
  foreach load $loads {
    if {[string match $instance/* [get_full_name $load]]} { lappend inside [lindex [arrival $load] 1] }
  }
  if {![llength $inside]} { give_up "no cell inside $instance on its clk net" }
  dict set pin_arrival $instance [tcl::mathfunc::min {*}$inside]
  foreach cell [get_cells partition_clock_delay*] {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    if {[get_full_name [get_nets -of_objects $output]] ne [get_full_name [get_nets -of_objects [get_pins $instance/clk]]]} continue
    set before [lindex [arrival [get_pins -of_objects $cell -filter "direction == input"]] 1]
    set after [lindex [arrival $output] 1]
    puts [format "%-8s %-28s %-22s %9.1f %9.1f %9.1f" $instance [get_full_name $cell] \
      [get_property $cell ref_name] $before $after [expr {$after - $before}]]
  }
}

# every register's clock pin, by clock and level
set arrivals {}
foreach pin [all_registers -clock_pins] {
  set found [arrival $pin]
  if {![llength $found]} continue
  lassign $found clock time
  set name [get_full_name $pin]
  if {[regexp {^(u_part[0-7])/} $name -> instance]} {
    dict lappend arrivals [list $clock $instance port] $time
    dict lappend arrivals [list $clock $instance pin] [expr {$time - [dict get $pin_arrival $instance]}]
  } else {
    dict lappend arrivals [list $clock top port] $time
  }
}
if {![dict size $arrivals]} { give_up "no register has a clock arrival" }

puts [format "%-5s %-4s %-8s %-5s %7s %9s %9s %9s %9s" corner clock level from flops "min ps" "mean ps" "max ps" "skew ps"]
foreach key [lsort [dict keys $arrivals]] {
  lassign $key clock group from
  set times [dict get $arrivals $key]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts [format "%-5s %-4s %-8s %-5s %7d %9.1f %9.1f %9.1f %9.1f" $corner $clock $group $from [llength $times] \
    $low [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $high [expr {$high - $low}]]
}
puts "clock_report: done at $corner"
