# the flops are cut into 8 strips by x after a first placement. Each chain climbs the west half of
# its strip from its scan_in pin and comes back down the east half to its scan_out pin.
source [file join [file dirname [info script]] .. scan_chains.tcl]
set max_length 2500

global_placement -density $::env(PLACE_DENSITY)

set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
}
set chains [llength [lsearch -all -glob [lmap bterm [$block getBTerms] { $bterm getName }] {scan_in\[*}]]
set length [expr {int(ceil([llength $flops] / double($chains)))}]
if {$length > $max_length} {
  utl::error FLW 20 "[llength $flops] flops make chains of $length, over $max_length."
}

set flops [lsort -integer -index 0 $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
  set strip [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set half [expr {[llength $strip] / 2}]
  set order [concat \
    [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 1 [lrange $strip $half end]]]
  stitch_chain $chain [lmap flop $order { lindex $flop 2 }]
}
remove_unread_ties
