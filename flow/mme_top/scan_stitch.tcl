# the RTL joins the partitions' chains. Chain 32 takes the top's flops on clk and chain 33 those on
# hclk, each running west along the south half of the spine from its ports and back along the
# north half. No chain may end on a synchronizer's first stage, whose output would reach a port.
source [file join [file dirname [info script]] .. scan_chains.tcl]
set chains {clk 32 hclk 33}

global_placement -density $::env(PLACE_DENSITY)

set block [ord::get_db_block]
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $chains $clock]} {
    utl::error FLW 40 "Flop [$inst getName] is clocked by '$clock', which has no chain."
  }
  lassign [$inst getLocation] x y
  dict lappend domains $clock [list $x $y $inst]
}

set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
dict for {clock chain} $chains {
  set south {}
  set north {}
  foreach flop [dict get $domains $clock] {
    if {[lindex $flop 1] < $middle} { lappend south $flop } else { lappend north $flop }
  }
  set order [lmap flop [concat [lsort -integer -decreasing -index 0 $south] [lsort -integer -index 0 $north]] { lindex $flop 2 }]

  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index > 0 && [string match *stage1* [[lindex $order $index] getName]]} {incr index -1} {}
  if {$index != $last} {
    set order [concat [lrange $order 0 [expr {$index - 1}]] [lrange $order [expr {$index + 1}] end] [list [lindex $order $index]]]
  }
  stitch_chain $chain $order
}
remove_unread_ties
