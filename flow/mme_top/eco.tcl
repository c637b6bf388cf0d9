# The functional ECO on the released top's routed database. The target netlist carries the
# patched RTL's logic with the released scan, so that taking it in changes only the patch's cones.
# Every cell of the start keeps its place, new flops and clock gates hang on the local tree of
# their stretch, and the changed nets are repaired and routed again.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_ODB)
set_dont_use $::env(DONT_USE_CELLS)
set db [ord::get_db]
set block [ord::get_db_block]
set report_dir $::env(ECO_REPORT_DIR)
file mkdir $report_dir

# start cells and places
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list {*}[$inst getLocation] [$inst getPlacementStatus] [[$inst getMaster] getName] [$inst getOrient]]
}

# the clock port behind a clock pin's net, and whether a gate is on the way
proc clock_gated {net} {
  set gated 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] { return [list [$bterm getName] $gated] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [list none $gated] }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input ne "NULL"} { set gated 1 } else { set input [$inst findITerm A] }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return [list none $gated] }
    set net [$input getNet]
  }
  return [list none $gated]
}

# The start's clock pins on ungated clk and hclk, by clock and kind: a new flop takes the leaf of
# the nearest flop of its clock, and a new clock gate the net of the nearest gate, so that its flops
# sit as deep in the tree as those of the gates beside it. Each flop leaf's driver place and span
# (its farthest flop from the driver) are kept as well.
set leaves [dict create]
set leaf_driver [dict create]
set leaf_span [dict create]
foreach inst [$block getInsts] {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL" || [[$inst getMaster] isBlock]} continue
  set net [$pin getNet]
  lassign [clock_gated $net] root gated
  if {$gated || $root ni {clk hclk}} continue
  set kind [expr {[string match ICG* [[$inst getMaster] getName]] ? "gate" : "flop"}]
  dict lappend leaves "$root $kind" [list {*}[$inst getLocation] $net]
  set driver [$net getFirstOutput]
  if {$kind ne "flop" || $driver eq "NULL"} continue
  lassign [[$driver getInst] getLocation] driver_x driver_y
  dict set leaf_driver [$net getName] [list $driver_x $driver_y]
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
  if {![dict exists $leaf_span [$net getName]] || [dict get $leaf_span [$net getName]] < $distance} {
    dict set leaf_span [$net getName] $distance
  }
}

# A leaf reaches as far as the median of the start's flop leaves' spans. A new flop farther from
# its leaf's driver gets a buffer of the local trees' kind near it (below), since a long leaf wire
# breaks the clock slew limit at the flop.
set spans [lsort -integer [dict values $leaf_span]]
set leaf_reach [lindex $spans [expr {[llength $spans] / 2}]]
utl::info FLW 155 "[llength $spans] flop leaves in the start, median span [format %.1f [expr {$leaf_reach / 1000.0}]] um."

proc nearest_leaf {inst root kind} {
  global leaves
  lassign [$inst getLocation] x y
  set best NULL
  set best_distance inf
  if {![dict exists $leaves "$root $kind"]} {
    utl::error FLW 154 "No $kind of the start hangs on $root."
  }
  foreach leaf [dict get $leaves "$root $kind"] {
    lassign $leaf leaf_x leaf_y net
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# the patched netlist
source $::env(ECO_NETLIST_HOOK)

# Flops that took their routed name for the netlist change get their synthesized name back, so
# that the final netlist's registers are named as in the patched copy's synthesis.
set in [open $::env(ECO_RENAMES)]
while {[gets $in line] >= 0} {
  lassign [split $line \t] synthesized routed
  set inst [$block findInst $routed]
  if {$inst eq "NULL"} { utl::error FLW 148 "Renamed flop $routed is not in the layout." }
  $inst rename $synthesized
  dict set start $synthesized [dict get $start $routed]
  dict unset start $routed
  utl::info FLW 149 "Flop $routed is named $synthesized again."
}
close $in

set added {}
foreach inst [$block getInsts] {
  if {![dict exists $start [$inst getName]]} { lappend added $inst }
}
set removed {}
foreach name [dict keys $start] {
  if {[$block findInst $name] eq "NULL"} { lappend removed $name }
}
utl::info FLW 140 "ECO netlist: [llength $added] cells added, [llength $removed] removed."

# New cells start where their logic is. A new flop goes to the middle of its module's flops in the
# start, a flop outside any module and every gate to the middle of the cells that it connects to,
# taken over a few rounds while new neighbours settle. follow_edits makes the places legal.
proc module_of {name} {
  set parts [split $name .]
  expr {[llength $parts] > 1 ? [lindex $parts 0] : ""}
}
set module_flops [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $start [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} continue
  dict lappend module_flops [module_of [$inst getName]] [$inst getLocation]
}
set floating {}
foreach inst $added {
  set module [module_of [$inst getName]]
  if {[string match SDFH* [[$inst getMaster] getName]] && $module ne "" && [dict exists $module_flops $module]} {
    set places [dict get $module_flops $module]
    set sum_x 0
    set sum_y 0
    foreach place $places {
      incr sum_x [lindex $place 0]
      incr sum_y [lindex $place 1]
    }
    $inst setLocation [expr {$sum_x / [llength $places]}] [expr {$sum_y / [llength $places]}]
  } else {
    lappend floating $inst
  }
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $floating {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 40} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        lassign [$neighbour getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
      foreach bterm [$net getBTerms] {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        incr sum_x [$box xMin]
        incr sum_y [$box yMin]
        incr count
      }
    }
    if {$count} { $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}] }
  }
}

# new clock gates and flops on the local tree of their stretch
set gates {}
set far_flops [dict create]
foreach inst $added {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} { lappend gates $inst }
}
foreach inst $added {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL"} continue
  set net [$pin getNet]
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {$driver ne "NULL" && [$driver getInst] in $gates} continue
  lassign [clock_gated $net] root gated
  if {$gated || $root ni {clk hclk}} {
    utl::error FLW 141 "New cell [$inst getName] is clocked by $root, which has no local tree here."
  }
  set leaf [nearest_leaf $inst $root [expr {$inst in $gates ? "gate" : "flop"}]]
  $pin disconnect
  $pin connect $leaf
  utl::info FLW 142 "[$inst getName] clocked from [$leaf getName]."
  if {$inst in $gates} continue
  lassign [dict get $leaf_driver [$leaf getName]] driver_x driver_y
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
  if {$distance > $leaf_reach} {
    dict lappend far_flops $leaf $pin
    utl::info FLW 157 "[$inst getName] lies [format %.1f [expr {$distance / 1000.0}]] um from the driver of [$leaf getName]."
  }
}

# The start's chains: each clk flop of a joined chain, and each flop of the hclk chain, with its
# chain, clock, place and successor.
set chain_flops [dict create]
set successor [dict create]
set in [open $::env(ECO_SCAN)]
while {[gets $in line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] ne "flop"} continue
  lassign $fields kind name master chain position x y leaf root gated source_kind source
  if {$source_kind eq "flop"} { dict set successor $source $name }
  if {($chain < 32 && $root eq "clk") || ($chain == 33 && $root eq "hclk")} {
    dict set chain_flops $name [list $chain [ord::microns_to_dbu $x] [ord::microns_to_dbu $y] $root]
  }
}
close $in

proc nearest_chain_flop {x y root {chain ""}} {
  global chain_flops successor
  set best ""
  set best_distance inf
  dict for {name flop} $chain_flops {
    lassign $flop flop_chain flop_x flop_y flop_root
    if {$flop_root ne $root || ($chain ne "" && $flop_chain != $chain)} continue
    if {![dict exists $successor $name]} continue
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  return $best
}

# The new flops of a module join the joined chain nearest to them, in a run along x behind that
# chain's flop nearest to the run, so that a chain passes each stretch once. The run takes the scan input of
# that flop's successor, hold buffers and all.
set runs [dict create]
foreach inst $added {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [lindex [clock_gated [[$inst findITerm CLK] getNet]] 0]
  dict lappend runs [list [module_of [$inst getName]] $root] $inst
}
set max_run 100
set chain_runs [dict create]
dict for {run members} $runs {
  lassign $run module root
  set sum_x 0
  set sum_y 0
  foreach inst $members {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set nearest [nearest_chain_flop [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] $root]
  dict lappend chain_runs [lindex [dict get $chain_flops $nearest] 0] {*}$members
}
dict for {chain members} $chain_runs {
  if {[llength $members] > $max_run} {
    utl::error FLW 145 "[llength $members] new flops for chain $chain, more than the $max_run that its length allows."
  }
  set sum_x 0
  set sum_y 0
  set ordered {}
  foreach inst $members {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
    lappend ordered [list $x $inst]
  }
  set root [expr {$chain == 33 ? "hclk" : "clk"}]
  set anchor [nearest_chain_flop [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] $root $chain]
  set next [$block findInst [dict get $successor $anchor]]
  set link [[$next findITerm SI] getNet]
  foreach pair [lsort -integer -index 0 $ordered] {
    set inst [lindex $pair 1]
    set pin [$inst findITerm SI]
    $pin disconnect
    $pin connect $link
    set output [$inst findITerm QN]
    set link [$output getNet]
    if {$link eq "NULL"} {
      set link [odb::dbNet_create $block "[$inst getName].scan"]
      $output connect $link
    }
  }
  [$next findITerm SI] disconnect
  [$next findITerm SI] connect $link
  utl::info FLW 146 "Chain $chain: [llength $members] new flops behind $anchor, ahead of [$next getName]."
}

# The new flops beyond a leaf's reach hang, for each leaf, on one buffer of the local trees' kind
# at their middle, fed by the leaf, so that the long wire lies ahead of the buffer and not at the
# flops' clock pins. They clock later by the buffer's delay, which repair takes up.
set clock_cells {}
dict for {leaf pins} $far_flops {
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [[$pin getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set name "[$leaf getName].eco_buffer"
  set buffer [odb::dbInst_create $block [$db findMaster $::env(ECO_CLOCK_BUFFER)] $name]
  $buffer setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "[$leaf getName].eco"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $leaf
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
  lappend added $buffer
  lappend clock_cells $buffer
  utl::info FLW 156 "[llength $pins] new flops beyond the reach of [$leaf getName] on $name."
}

# A gate's flops are cut into groups of eight along x, and each group gets a buffer of the local
# trees' kind, so that their clock slew stays within the limit with no tree builder.
set clock_buffer [$db findMaster $::env(ECO_CLOCK_BUFFER)]
set group_size 8
lappend clock_cells {*}$gates
foreach gate $gates {
  set output [$gate findITerm GCLK]
  set gated_net [$output getNet]
  set sinks {}
  foreach pin [$gated_net getITerms] {
    if {[$pin isInputSignal]} { lappend sinks [list {*}[[$pin getInst] getLocation] $pin] }
  }
  if {[llength $sinks] <= $group_size} continue
  set sinks [lsort -integer -index 0 $sinks]
  set groups [expr {([llength $sinks] + $group_size - 1) / $group_size}]
  set per_group [expr {([llength $sinks] + $groups - 1) / $groups}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $sinks [expr {$group * $per_group}] [expr {($group + 1) * $per_group - 1}]]
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_x [lindex $member 0]
      incr sum_y [lindex $member 1]
    }
    set name "[file rootname [$gate getName]].buffer$group"
    set buffer [odb::dbInst_create $block $clock_buffer $name]
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "[file rootname [$gate getName]].clock$group"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $gated_net
    [$buffer findITerm Y] connect $net
    foreach member $members {
      set pin [lindex $member 2]
      $pin disconnect
      $pin connect $net
    }
    lappend added $buffer
    lappend clock_cells $buffer
  }
  $gated_net setSigType CLOCK
}
global_connect

# Only new cells may move: the start's cells are locked, fill and decap cells aside, which give
# way where a new cell needs room. Repair may add cells but change none of the start's.
foreach inst [$block getInsts] {
  if {![dict exists $start [$inst getName]]} continue
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_SPACER" && ![string match DECAP* [$master getName]]} {
    $inst setPlacementStatus LOCKED
    $inst setDoNotTouch 1
  }
}

source $::env(ECO_ROUTE_HOOK)

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} continue
  $inst setDoNotTouch 0
  $inst setPlacementStatus [lindex [dict get $start $name] 2]
}

# The start's fill and decap cells go back under their own names wherever no new cell stands, and
# new fill closes the gaps that are left.
set new_boxes {}
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]]} continue
  set box [$inst getBBox]
  lappend new_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set restored 0
dict for {name place} $start {
  if {[$block findInst $name] ne "NULL"} continue
  lassign $place x y status master_name orient
  set master [$db findMaster $master_name]
  if {[$master getType] ne "CORE_SPACER" && ![string match DECAP* $master_name]} continue
  set x_max [expr {$x + [$master getWidth]}]
  set y_max [expr {$y + [$master getHeight]}]
  set free 1
  foreach box $new_boxes {
    lassign $box box_x box_y box_x_max box_y_max
    if {$x < $box_x_max && $box_x < $x_max && $y < $box_y_max && $box_y < $y_max} {
      set free 0
      break
    }
  }
  if {!$free} continue
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  incr restored
}
utl::info FLW 147 "$restored fill and decap cells of the start restored."
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# what the ECO changed, for the frozen table and the record
set added {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} {
    lappend added $name
  } elseif {[lrange [dict get $start $name] 0 1] ne [$inst getLocation]} {
    lappend moved $name
  }
}
set removed {}
foreach name [dict keys $start] {
  if {[$block findInst $name] eq "NULL"} { lappend removed $name }
}
set new_flops {}
foreach name $added {
  if {[string match SDFH* [[[$block findInst $name] getMaster] getName]]} { lappend new_flops $name }
}
foreach {file names} [list added.txt $added removed.txt $removed moved.txt $moved new_flops.txt $new_flops \
    clock_cells.txt [lmap inst $clock_cells { $inst getName }]] {
  set out [open [file join $report_dir $file] w]
  puts $out [join [lsort -dictionary $names] \n]
  close $out
}
utl::info FLW 143 "ECO: [llength $added] cells added, [llength $removed] removed, [llength $moved] moved."
if {[llength $moved]} {
  utl::error FLW 144 "[llength $moved] cells of the start moved, such as [lindex $moved 0]."
}

write_db $::env(ECO_ODB)
write_sdc $::env(ECO_SDC)
