# insertion delay and skew of each clock at each level of the cluster, from the final layouts with
# their parasitics, in functional mode at the corner in CORNER
set corner $::env(CORNER)
set check "clock_tree $corner"

# edges for the insertion table, in ps or default
set transitions [expr {[info exists ::env(CLOCK_TRANSITIONS)] ? $::env(CLOCK_TRANSITIONS) : {}}]
foreach transition $transitions {
  if {$transition ne "default" && !([string is double -strict $transition] && $transition > 0)} {
    puts "$check: CLOCK_TRANSITIONS holds $transition, neither default nor a transition in ps"
    exit 2
  }
}
source [file join [file dirname [info script]] flat_load.tcl]
if {$::env(PARASITICS) eq "extracted" && [llength $unannotated]} { give_up "[llength $unannotated] drivers lack parasitics" }

set ::clock_tree_built 1
source constraints/mme_top_func.sdc
set_propagated_clock [all_clocks]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# {clock ps} of the clock's rising edge at a pin, midway between early and late
proc rising_arrival {pin} {
  with_output_to_variable text { report_arrival $pin }
  if {![regexp {\((\S+) \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> clock early late]} { return {} }
  list $clock [expr {($early + $late) / 2}]
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }

# every register's clock pin, by level and by instance
set arrivals {}
set registers {}
foreach pin [all_registers -clock_pins] {
  set arrival [rising_arrival $pin]
  if {![llength $arrival]} continue
  lassign $arrival clock time
  set name [get_full_name $pin]
  if {[regexp {^(u_part[0-7])/} $name -> instance]} { set group $instance } else { set group top }
  dict lappend arrivals [list $clock $group] $time
  dict set registers [string range $name 0 [string last / $name]-1] [list $name $clock $time]
}
if {![dict size $arrivals]} { give_up "no register has a clock arrival" }

# The top's mean per clock, then each level against it: the port budgets count from the mean of all
# registers, so every partition's mean must lie within 2% of the period of the top's.
set top_mean {}
dict for {key times} $arrivals {
  lassign $key clock group
  if {$group eq "top"} { dict set top_mean $clock [mean $times] }
}
puts [format "%-6s %-8s %7s %9s %9s %9s %9s %9s" clock level flops "min ps" "mean ps" "max ps" "skew ps" "to top ps"]
set means {}
set level_failures 0
foreach key [lsort [dict keys $arrivals]] {
  lassign $key clock group
  set times [dict get $arrivals $key]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set offset [expr {[mean $times] - [dict get $top_mean $clock]}]
  set bound [expr {0.02 * [get_property [get_clocks $clock] period]}]
  set verdict [expr {abs($offset) <= $bound ? "" : "  FAIL"}]
  if {$verdict ne ""} { incr level_failures }
  if {$group ne "top"} { dict lappend means $clock [mean $times] }
  puts [format "%-6s %-8s %7d %9.1f %9.1f %9.1f %9.1f %9.1f%s" $clock $group [llength $times] $low [mean $times] $high \
    [expr {$high - $low}] $offset $verdict]
}
dict for {clock values} $means {
  puts [format "%s: the partitions' mean insertion spreads over %.1f ps" $clock \
    [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
}

# Taps: the partitions' clock pins and the top's tap buffers. The timer gives a hierarchical pin
# the arrival of its driver, without the top's wire, so each pin is read at the cells it feeds
# inside the partition.
proc report_taps {title points} {
  set times [lmap {name time} $points { set time }]
  foreach {name time} $points { puts [format "  %-24s %9.1f" $name $time] }
  puts [format "%s: spread %.1f ps over %d" $title \
    [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] [llength $times]]
}

puts ""
puts [format "%-26s %9s" "clock tap" "clk ps"]
set pins {}
foreach instance $partitions {
  set loads [get_pins -quiet -of_objects [get_nets $instance/clk] -filter "direction == input"]
  if {![llength $loads]} { give_up "$instance/clk reaches no cell inside the partition" }
  set times {}
  foreach load $loads {
    lassign [rising_arrival $load] clock time
    if {$clock ne "clk"} { give_up "no clk arrival at [get_full_name $load]" }
    lappend times $time
  }
  lappend pins $instance/clk [mean $times]
}
report_taps "partition clock pins" $pins
set taps {}
foreach cell [get_cells -quiet clock_tap*] {
  set output [get_pins -of_objects $cell -filter "direction == output"]
  lassign [rising_arrival $output] clock time
  if {$clock ne "clk"} { give_up "no clk arrival at [get_full_name $output]" }
  lappend taps [get_full_name $output] $time
}
if {[llength $taps]} { report_taps "tap buffers" $taps } else { puts "tap buffers: no tap buffers" }

# Registers on the paths from and to each clock's ports, against the mean of all that clock's
# registers, to which the port budgets are set.
set port_failures 0
foreach {clock patterns} {clk {fill_* job_* res_*} hclk {ahb_*}} {
  set ports [get_ports $patterns]
  if {![llength $ports]} { give_up "no ports $patterns" }
  set ends [concat [get_fanout -from [get_ports -filter "direction == input" $patterns] -endpoints_only] \
    [get_fanin -to [get_ports -filter "direction == output" $patterns] -startpoints_only]]
  set found {}
  set others 0
  foreach pin $ends {
    set name [get_full_name $pin]
    set cell [string range $name 0 [string last / $name]-1]
    if {![dict exists $registers $cell]} continue
    lassign [dict get $registers $cell] clock_pin own time
    if {$own eq $clock} { dict set found $clock_pin $time } else { incr others }
  }
  if {![dict size $found]} { give_up "no $clock register on a path from or to $patterns" }

  set all [lmap {cell record} $registers { lassign $record name own time; if {$own ne $clock} continue; set time }]
  set reference [mean $all]
  set bound [expr {0.05 * [get_property [get_clocks $clock] period]}]
  set ranked [lsort -real -decreasing -index 3 [lmap {name time} $found {
    list $name $time [expr {$time - $reference}] [expr {abs($time - $reference)}]
  }]]
  set beyond [llength [lmap entry $ranked { if {[lindex $entry 3] <= $bound} continue; set entry }]]
  incr port_failures $beyond

  puts ""
  puts [format "%s ports %s: %d registers, mean of all %d %s registers %.1f ps, bound %.2f ps" \
    $clock $patterns [dict size $found] [llength $all] $clock $reference $bound]
  if {$others} { puts "  $others registers of other clocks on those paths left out" }
  puts [format "  %-60s %9s %9s" register "clock ps" "to mean ps"]
  foreach entry [lrange $ranked 0 4] {
    lassign $entry name time offset distance
    puts [format "  %-60s %9.1f %9.1f%s" $name $time $offset [expr {$distance <= $bound ? "" : "  FAIL"}]]
  }
  puts [format "%s ports: worst %.1f ps from the mean, %d of %d registers beyond %.2f ps" \
    $clock [lindex $ranked 0 3] $beyond [dict size $found] $bound]
}

# clk insertion against the edge at the clk pin
proc clk_means {} {
  set cells {}
  set top {}
  foreach pin [all_registers -clock_pins] {
    lassign [rising_arrival $pin] clock time
    if {$clock ne "clk"} continue
    set name [get_full_name $pin]
    dict set cells [string range $name 0 [string last / $name]-1] $time
    if {![regexp {^u_part[0-7]/} $name]} { lappend top $time }
  }
  list [mean [dict values $cells]] [mean $top]
}

# The driving cell of the constraints hides set_input_transition, so each edge is assigned at the pin
# in its place. Removing the annotations gives the pin back to the driving cell.
if {[llength $transitions]} {
  set clock_port [get_ports clk]
  set default_cluster [mean [lmap {cell record} $registers { lassign $record name own time; if {$own ne "clk"} continue; set time }]]
  set default_top [dict get $top_mean clk]
  puts ""
  puts [format "%-16s %-8s %7s %10s %10s %8s" "" "edge" "pin ps" "cluster ps" "top ps" "shift ps"]
  set assigned 0
  foreach transition $transitions {
    sta::remove_delay_slew_annotations
    if {$transition eq "default"} {
      set cluster $default_cluster
      set top $default_top
    } else {
      set_assigned_transition $transition $clock_port
      lassign [clk_means] cluster top
      set assigned 1
    }
    puts [format "insertion %-6s %-8s %7.1f %10.1f %10.1f %+8.1f" $corner $transition \
      [get_property $clock_port slew_max_rise] $cluster $top [expr {$cluster - $default_cluster}]]
  }
  sta::remove_delay_slew_annotations
  if {$assigned} {
    lassign [clk_means] cluster top
    if {abs($cluster - $default_cluster) > 0.05 || abs($top - $default_top) > 0.05} {
      puts [format "insertion %s: FAIL, with the driving cell back the means are %.1f and %.1f ps, not %.1f and %.1f ps" \
        $corner $cluster $top $default_cluster $default_top]
    } else {
      puts "insertion $corner: done, the driving cell is back and gives the check's means again"
    }
  } else {
    puts "insertion $corner: done"
  }
}

puts ""
if {$level_failures || $port_failures} {
  puts "$check: FAIL, $level_failures levels more than 2% of the period from the top's mean,\
    $port_failures port registers more than 5% of the period from their clock's mean"
  exit 1
}
puts "$check: pass, every level's mean within 2% of the period of the top's and every port register within 5% of its clock's mean"
