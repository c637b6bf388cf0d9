# The clk distribution is built here and the tree builder adds only the local trees below its taps.
# From the pin at the spine's east end a binary tree is folded along the spine: a trunk to x = 400
# um, two branches to x = 200 and 600 um, and a tap at each column's centre. Every pin-to-tap path
# has the same seven 100-um segments and the same eight buffers, so the taps match at every corner
# without padding. Each tap drives its column's two partition clock pins and, through a local root
# buffer, the spine's registers and clock gates in its 200-um stretch.
source [file join [file dirname [info script]] geometry.tcl]
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set db [ord::get_db]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set trunk_buffer [$db findMaster BUFx12f_ASAP7_75t_L]
set fork_buffer [$db findMaster BUFx16f_ASAP7_75t_L]
set local_buffer [$db findMaster BUFx12f_ASAP7_75t_L]
set spine_middle [expr {$height + $spine / 2}]
set columns [expr {round([ord::dbu_to_microns [[$block getDieArea] dx]] / $pitch)}]

proc microns {value} { return [ord::microns_to_dbu $value] }

# sinks by query
set partition_pins {}
set spine_sinks {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "mme_part"} {
    lappend partition_pins $iterm
  } else {
    lappend spine_sinks $iterm
  }
}
if {[llength $partition_pins] != 2 * $columns} {
  utl::error FLW 90 "Expected [expr {2 * $columns}] partition clock pins on clk, found [llength $partition_pins]."
}

# the tap of each column sits midway between its two partition pins
set tap_x {}
for {set column 0} {$column < $columns} {incr column} {
  set pins {}
  foreach iterm $partition_pins {
    lassign [$iterm getAvgXY] - x y
    if {int($x / [microns $pitch]) == $column} { lappend pins [list $x $y] }
  }
  if {[llength $pins] != 2} { utl::error FLW 91 "Column $column has [llength $pins] partition clock pins." }
  lappend tap_x [ord::dbu_to_microns [lindex $pins 0 0]]
}

proc add_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $net
}

# trunk from the pin, 100 um a segment
foreach iterm [concat $partition_pins $spine_sinks] { $iterm disconnect }

set west_tap [lindex $tap_x 0]
set segment [expr {([lindex $tap_x 1] - $west_tap) / 2}]
set root_x [expr {$west_tap + 7 * $segment}]
set net [add_buffer clock_root $trunk_buffer $root_x $spine_middle $clock_net]
for {set step 1} {$step <= 3} {incr step} {
  set net [add_buffer clock_trunk_$step $trunk_buffer [expr {$root_x - $step * $segment}] $spine_middle $net]
}
set fork_net [add_buffer clock_trunk_4 $fork_buffer [expr {$root_x - 4 * $segment}] $spine_middle $net]

# branches, then the taps
set tap_nets {}
foreach side {west east} direction {-1 1} offset {0 -4} {
  set x [expr {$root_x - 4 * $segment + $direction * $segment}]
  set net [add_buffer clock_branch_${side}_1 $trunk_buffer $x [expr {$spine_middle + $offset}] $fork_net]
  set x [expr {$x + $direction * $segment}]
  set branch_net [add_buffer clock_branch_${side}_2 $fork_buffer $x [expr {$spine_middle + $offset}] $net]
  foreach tap_offset {-1 1} {
    set x_tap [expr {$x + $tap_offset * $segment}]
    set column [lsearch -real [lmap value $tap_x {expr {round($value)}}] [expr {round($x_tap)}]]
    if {$column < 0} { utl::error FLW 92 "No column under a tap at $x_tap um." }
    dict set tap_nets $column [add_buffer clock_tap_$column $trunk_buffer $x_tap [expr {$spine_middle + 2}] $branch_net]
  }
}

# partition pins on their tap, spine sinks on the local root of their stretch
foreach iterm $partition_pins {
  lassign [$iterm getAvgXY] - x y
  $iterm connect [dict get $tap_nets [expr {int($x / [microns $pitch])}]]
}
set stretches {}
foreach iterm $spine_sinks {
  lassign [[$iterm getInst] getLocation] x y
  set column [expr {min($columns - 1, max(0, int($x / [microns $pitch])))}]
  dict lappend stretches $column $iterm
}
set tree_nets {}
dict for {column sinks} $stretches {
  set net [add_buffer clock_local_$column $local_buffer [lindex $tap_x $column] [expr {$spine_middle - 2}] \
    [dict get $tap_nets $column]]
  foreach iterm $sinks { $iterm connect $net }
  lappend tree_nets [$net getName]
  utl::info FLW 93 "Stretch $column: [llength $sinks] sinks on [$net getName]."
}

foreach inst [$block getInsts] {
  if {[string match clock_* [$inst getName]]} { set_dont_touch [get_cells [$inst getName]] }
}

# The tree builder starts at the local roots: clk is defined there for this step only, so that
# each stretch's tree is built and balanced through its clock gates, and the trunk above is kept.
# The SDC, read again after the tree, puts clk back on its port.
set period [get_property [get_clocks clk] period]
create_clock -name clk -period $period [get_pins clock_local_*/Y]

# The local trees take the partition's own tree's cells and slew aim, so that both scale alike over
# the corners: with the small low-Vt sizes as well, the top's registers came 5 ps before the
# partitions' mean at SS and 21 ps before it at FF in sign-off's reading.
set ::env(CTS_ARGS) [list -buf_list [lmap size {12f 16f 24} { set size BUFx${size}_ASAP7_75t_L }] \
  -root_buf BUFx24_ASAP7_75t_L -max_slew 55]
utl::info FLW 94 "Trunk, branches and [dict size $tap_nets] taps built; local trees start at [llength $tree_nets] roots."
