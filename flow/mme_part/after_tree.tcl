# Leaf nets of the register tree, by the flops on them. A leaf counts when the way back to the clock
# port passes buffers and an even number of inverters only, so that no clock gate stops the banks.
proc upright_leaf {net} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} { return [expr {!$inverted}] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return 0 }
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|HB|INV|CKINV)} $master]} { return 0 }
    if {[string match *INV* $master]} { set inverted [expr {!$inverted}] }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
  }
  return 0
}

set block [ord::get_db_block]
set leaves {}
set judged {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {![dict exists $judged [$net getName]]} {
    dict set judged [$net getName] [upright_leaf $net]
  }
  if {![dict get $judged [$net getName]]} continue
  lassign [$inst getLocation] x y
  lappend leaves [list $x $y $net]
}
if {![llength $leaves]} {
  utl::error FLW 62 "No leaf of the clock tree is free of clock gates."
}

# Each cluster of four banks gets a clock buffer of its own in the channel that its clock pins face.
# It copies the leaf buffer nearest to the channel and is driven from the same net, so that the
# banks see about the latency of the flops.
set clusters {}
foreach name $::bank_clocks {
  regexp {(\d+)\D*$} $name -> bank
  dict lappend clusters [expr {$bank / 4}] [[$block findInst $name] findITerm clk]
}
dict for {cluster pins} $clusters {
  set x 0
  set y 0
  foreach pin $pins {
    lassign [$pin getAvgXY] - pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set x [expr {$x / [llength $pins]}]
  set y [expr {$y / [llength $pins]}]

  set best ""
  set best_distance inf
  foreach leaf $leaves {
    lassign $leaf leaf_x leaf_y net
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} { set leaf_buffer [$iterm getInst] }
  }
  set source [[$leaf_buffer findITerm A] getNet]

  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clock_banks_list$cluster]
  set net [odb::dbNet_create $block clknet_banks_list$cluster]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  foreach pin $pins { $pin connect $net }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set_dont_touch [get_cells [$buffer getName]]
  utl::info FLW 61 [format "Banks of list %d clocked by a copy of %s from %s." $cluster [$leaf_buffer getName] [$source getName]]
}
global_connect
detailed_placement

# Timing repair against the built tree. The SDC is read again, so that the port budgets count from
# the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
