# The RTL joins the partitions' chains: chain 8q + k runs through chain k of u_part<q> and then of
# u_part<q+4>. The top's clk flops go behind them, up to 5,000 flops a chain, and chain 32 takes
# the rest, up to 2,500. Chain 33 holds the flops on hclk. No chain may end on a synchronizer's
# first stage, whose output would reach a port.
source [file join [file dirname [info script]] .. scan_chains.tcl]
set max_joined 5000
set max_top 2500
set joined_chains 32
set partition_chains 8

global_placement -density $::env(PLACE_DENSITY)

# the partition's longest chain: its flops are cut into equal chains
set partition_def $::env(PARTITION_DEF)
if {![file readable $partition_def]} {
  utl::error FLW 41 "The partition's layout $partition_def cannot be read, so its chain length is unknown."
}
set in [open $partition_def]
set partition_flops 0
while {[gets $in line] >= 0} {
  if {[regexp {^\s*-\s+\S+\s+SDFH\w*_ASAP7_75t_\w+} $line]} { incr partition_flops }
}
close $in
set partition_length [expr {int(ceil($partition_flops / double($partition_chains)))}]
if {!$partition_length} {
  utl::error FLW 42 "The partition's layout $partition_def has no scan flops."
}

set block [ord::get_db_block]
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  if {$clock ni {clk hclk}} {
    utl::error FLW 40 "Flop [$inst getName] is clocked by '$clock', which has no chain."
  }
  lassign [$inst getLocation] x y
  dict lappend domains $clock [list $x $y $inst]
}

# The tree balances the branches behind clock gates against each other only coarsely, and a scan
# hop from one branch to another then needs hold buffers. The flops are therefore taken gate by
# gate, the gates' groups ordered by their mean x from the east or the west, each in x bands of
# 10 um, up and down in turn.
proc snake {flops from_east} {
  set width [ord::microns_to_dbu 10.0]
  set gates {}
  foreach flop $flops {
    dict lappend gates [[[lindex $flop 2] findITerm CLK] getNet] $flop
  }
  set groups {}
  dict for {net members} $gates {
    set sum 0
    foreach flop $members { incr sum [lindex $flop 0] }
    lappend groups [list [expr {$sum / [llength $members]}] $members]
  }
  set order {}
  set up 1
  foreach group [lsort -integer -index 0 [expr {$from_east ? "-decreasing" : "-increasing"}] $groups] {
    set bands {}
    foreach flop [lindex $group 1] {
      dict lappend bands [expr {[lindex $flop 0] / $width}] $flop
    }
    foreach key [lsort -integer [expr {$from_east ? "-decreasing" : "-increasing"}] [dict keys $bands]] {
      lappend order {*}[lsort -integer [expr {$up ? "-increasing" : "-decreasing"}] -index 1 [dict get $bands $key]]
      set up [expr {!$up}]
    }
  }
  lmap flop $order { lindex $flop 2 }
}

# the last flop that is no synchronizer's first stage goes to the end of the chain
proc safe_end {order} {
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index > 0 && [string match *stage1* [[lindex $order $index] getName]]} {incr index -1} {}
  if {$index == $last} { return $order }
  concat [lrange $order 0 [expr {$index - 1}]] [lrange $order [expr {$index + 1}] end] [list [lindex $order $index]]
}

# threads flops behind the partitions on a joined chain: the net from u_part<q+4> to the port
# now ends at the first flop, and the port moves to the last
proc extend_chain {chain flops} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  $port disconnect
  $net rename "scan_join_$chain"
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$inst getName].scan]
      $output connect $net
    }
  }
  $port connect $net
}

# clk: the east end to chain 32, the rest to chains 0 to 31. Chains 0 to 15 leave at the west end
# and take the western half, 16 to 31 the eastern. Each half is dealt out in turn along one snake
# that heads for the ports, so that every chain ends near its port.
set flops [lsort -integer -index 0 [dict get $domains clk]]
set top_count [expr {min($max_top, [llength $flops])}]
set own [lrange $flops end-[expr {$top_count - 1}] end]
set flops [lrange $flops 0 end-$top_count]
set share [expr {int(ceil([llength $flops] / double($joined_chains)))}]
if {2 * $partition_length + $share > $max_joined} {
  utl::error FLW 43 "Joined chains of 2 x $partition_length partition flops and $share top flops exceed $max_joined."
}
set half [expr {$joined_chains / 2}]
set west_count [expr {$half * $share}]
set groups [list 0 [lrange $flops 0 [expr {$west_count - 1}]] 1 $half [lrange $flops $west_count end] 0]
set orders {}
foreach {base group from_east} $groups {
  set index 0
  foreach inst [snake $group $from_east] {
    dict lappend orders [expr {$base + $index % $half}] $inst
    incr index
  }
}
for {set chain 0} {$chain < $joined_chains} {incr chain} {
  if {![dict exists $orders $chain]} {
    utl::error FLW 44 "Chain $chain gets no top flops, and would end on its partition."
  }
  set order [safe_end [dict get $orders $chain]]
  extend_chain $chain $order
  utl::info FLW 22 "Scan chain $chain: [expr {2 * $partition_length}] partition flops at most and [llength $order] top flops."
}

# chains 32 and 33 start and end at the east end: west along the south half, back along the north
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach {clock chain flops} [list clk 32 $own hclk 33 [dict get $domains hclk]] {
  set south {}
  set north {}
  foreach flop $flops {
    if {[lindex $flop 1] < $middle} { lappend south $flop } else { lappend north $flop }
  }
  stitch_chain $chain [safe_end [concat [snake $south 1] [snake $north 0]]]
}
remove_unread_ties
