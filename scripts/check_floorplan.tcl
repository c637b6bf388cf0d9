# run by openroad from the repository root, with LEVEL, DEF and, for the top, PARTITION_LEF set;
# exits 1 on a missed target
set level $::env(LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7

# targets
set utilization 0.53
set utilization_slack 0.05
set bump_pitch 50.0
set min_channel 5.0
set max_channel 10.0
set min_spine 50.0
set max_aspect 1.2
set bank_channel 15.0
set max_chain 2500
set max_joined_chain 5000
if {$level eq "mme_part"} {
  set top_layer M6
  set chains_wanted 8
} else {
  set top_layer M7
  set chains_wanted 34
}

source flow/corridors.tcl

# the flow's settings, as the level's make files give them
set settings {}
foreach file [glob flow/$level/*.mk] {
  set in [open $file]
  foreach line [split [read $in] \n] {
    if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} { dict set settings $name $value }
  }
  close $in
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
if {$level eq "mme_part"} {
  read_lef $platform/lef/fakeram_256x64.lef
} else {
  read_lef $::env(PARTITION_LEF)
}
read_def $::env(DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures 0
proc result {ok text} {
  global failures
  if {!$ok} { incr failures }
  puts [format "%-4s %s" [expr {$ok ? "ok" : "FAIL"}] $text]
}
proc um {value} { ord::dbu_to_microns $value }
proc dbu {value} { ord::microns_to_dbu $value }

# {layer xmin ymin xmax ymax} of every routed shape of a net, special wires included
proc net_shapes {net} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL"} { lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set shapes_of_wire [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes_of_wire begin $wire
    while {[$shapes_of_wire next $shape]} {
      if {[$shape getTechLayer] ne "NULL"} { lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] }
    }
  }
  return $shapes
}

set die [$block getDieArea]
set core [$block getCoreArea]
set width [um [$die dx]]
set height [um [$die dy]]

set area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} { lappend macros $inst } else { lappend cells $inst }
}

if {$level eq "mme_part"} {
  # outline on the bump pitch, at the utilization
  set pitch [expr {ceil($width / $bump_pitch) * $bump_pitch}]
  set channel [expr {$pitch - $width}]
  result [expr {$channel >= $min_channel - 1e-6 && $channel <= $max_channel + 1e-6}] \
    [format "outline %.3f x %.3f um: width and a %.3f um channel make %.0f um" $width $height $channel $pitch]
  # any height fits the row pitch with a spine of 50 to 100 um, so only the shape is judged
  set row_pitch [expr {ceil(($height + $min_spine) / $bump_pitch - 1e-6) * $bump_pitch}]
  set aspect [expr {max($width / $height, $height / $width)}]
  result [expr {$aspect <= $max_aspect + 1e-6}] \
    [format "aspect %.2f, at most %.1f; the row pitch is %.0f um with a %.3f um spine" $aspect $max_aspect $row_pitch [expr {$row_pitch - $height}]]
  set used [expr {$area / ([um [$core dx]] * [um [$core dy]])}]
  result [expr {abs($used - $utilization) <= $utilization_slack}] \
    [format "utilization %.1f%%, target %.0f%% within %.0f points" [expr {100 * $used}] [expr {100 * $utilization}] [expr {100 * $utilization_slack}]]
} else {
  # partitions on the bump pitch: u_part0-3 north (R0), u_part4-7 south (MX), facing the spine
  set problems {}
  set rows {}
  foreach macro $macros {
    set box [$macro getBBox]
    set x [um [$box xMin]]
    set y [um [$box yMin]]
    if {![regexp {^u_part([0-7])$} [$macro getName] -> index]} { lappend problems "[$macro getName] is no partition"; continue }
    set wanted [expr {$index < 4 ? "R0" : "MX"}]
    if {[$macro getOrient] ne $wanted} { lappend problems "[$macro getName] is [$macro getOrient]" }
    if {abs($x / $bump_pitch - round($x / $bump_pitch)) > 1e-6 || abs($y / $bump_pitch - round($y / $bump_pitch)) > 1e-6} {
      lappend problems "[$macro getName] at ($x, $y) is off the bump pitch"
    }
    dict set rows [expr {$index < 4 ? "north" : "south"}] $index [list $x $y [um [$box xMax]] [um [$box yMax]]]
  }
  foreach row {north south} {
    set xs [lmap index [lsort -integer [dict keys [dict get $rows $row]]] { lindex [dict get $rows $row $index] 0 }]
    if {$xs ne [lsort -real $xs]} { lappend problems "the $row row is not in index order from the west" }
  }
  set partition [dict get $rows north 0]
  set partition_width [expr {[lindex $partition 2] - [lindex $partition 0]}]
  set pitch [expr {[lindex [dict get $rows north 1] 0] - [lindex [dict get $rows north 0] 0]}]
  set channel [expr {$pitch - $partition_width}]
  set spine_low [lindex [dict get $rows south 4] 3]
  set spine_high [lindex [dict get $rows north 0] 1]
  result [expr {![llength $problems] && [llength $macros] == 8}] \
    "8 partitions, north R0 and south MX, on the bump pitch[expr {[llength $problems] ? ": [join $problems {, }]" : ""}]"
  result [expr {$channel >= $min_channel - 1e-6 && $channel <= $max_channel + 1e-6}] [format "column pitch %.0f um, channels %.3f um" $pitch $channel]
  result [expr {$spine_high - $spine_low >= $min_spine - 1e-6}] [format "spine %.3f to %.3f um, %.3f um high" $spine_low $spine_high [expr {$spine_high - $spine_low}]]

  # all top logic in the spine
  set outside 0
  set spine_area 0.0
  foreach cell $cells {
    set box [$cell getBBox]
    if {[um [$box yMin]] < $spine_low - 1e-6 || [um [$box yMax]] > $spine_high + 1e-6} { incr outside }
    set spine_area [expr {$spine_area + [um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
  }
  result [expr {!$outside}] [format "top cells in the spine (%d outside), %.1f%% of the spine used" $outside \
    [expr {100 * $spine_area / ($width * ($spine_high - $spine_low))}]]
}

# macros: inside the die (and the partition's core, which the top's cut rows no longer span), apart,
# fixed, and kept clear of cells by the row halo
set halo_x [dict get $settings MACRO_ROWS_HALO_X]
set halo_y [dict get $settings MACRO_ROWS_HALO_Y]
set clear 1
set inside [expr {$level eq "mme_part" ? $core : $die}]
foreach macro $macros {
  set box [$macro getBBox]
  if {[$box xMin] < [$inside xMin] || [$box yMin] < [$inside yMin] || [$box xMax] > [$inside xMax] || [$box yMax] > [$inside yMax]} {
    result 0 "macro [$macro getName] lies outside the [expr {$level eq "mme_part" ? "core" : "die"}]"
  }
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    result 0 "macro [$macro getName] is [$macro getPlacementStatus], not fixed"
  }
  foreach other $macros {
    set o [$other getBBox]
    if {$other ne $macro && [$o xMax] > [$box xMin] && [$o xMin] < [$box xMax] && [$o yMax] > [$box yMin] && [$o yMin] < [$box yMax]} {
      result 0 "macros [$macro getName] and [$other getName] overlap"
    }
  }
  set x0 [expr {[$box xMin] - [dbu $halo_x]}]
  set x1 [expr {[$box xMax] + [dbu $halo_x]}]
  set y0 [expr {[$box yMin] - [dbu $halo_y]}]
  set y1 [expr {[$box yMax] + [dbu $halo_y]}]
  foreach cell $cells {
    set c [$cell getBBox]
    if {[$c xMax] > $x0 && [$c xMin] < $x1 && [$c yMax] > $y0 && [$c yMin] < $y1} {
      result 0 "cell [$cell getName] is inside the keep-out of [$macro getName]"
      set clear 0
      break
    }
  }
}
result $clear [format "%d macros kept clear of cells by %.2f x %.2f um" [llength $macros] $halo_x $halo_y]

# bank clusters: banks 0 to 3 in the north-west corner and 4 to 7 in the north-east, each a 2x2
# cluster whose west column is mirrored (MY) to face the east column (R0) across the channel
if {$level eq "mme_part"} {
  set banks {}
  foreach macro $macros {
    regexp {(\d+)\D*$} [$macro getName] -> bank
    dict set banks $bank $macro
  }
  set problems {}
  if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} { lappend problems "banks [lsort -integer [dict keys $banks]]" }
  foreach list {0 1} corner {west east} {
    set west {}
    set east {}
    set north 0
    for {set bank [expr {4 * $list}]} {$bank < 4 * $list + 4} {incr bank} {
      if {![dict exists $banks $bank]} continue
      set macro [dict get $banks $bank]
      set box [$macro getBBox]
      switch [$macro getOrient] {
        MY { lappend west $box }
        R0 { lappend east $box }
        default { lappend problems "bank $bank is [$macro getOrient]" }
      }
      set north [expr {max($north, [um [$box yMax]])}]
    }
    if {[llength $west] != 2 || [llength $east] != 2} { lappend problems "list $list has [llength $west] MY and [llength $east] R0 banks"; continue }
    if {[um [$core yMax]] - $north > 2.2} { lappend problems "list $list is [expr {[um [$core yMax]] - $north}] um below the core's north edge" }
    set outer [expr {$corner eq "west" ? [um [[lindex $west 0] xMin]] - [um [$core xMin]] : [um [$core xMax]] - [um [[lindex $east 0] xMax]]}]
    if {$outer > 0.1} { lappend problems "list $list is $outer um from the $corner edge" }
    foreach w $west e $east {
      set gap [um [expr {[$e xMin] - [$w xMax]}]]
      if {abs($gap - $bank_channel) > 0.1} { lappend problems "list $list has a channel of $gap um" }
    }
  }
  result [expr {![llength $problems]}] "banks 0-3 north-west, 4-7 north-east, MY and R0 across a $bank_channel um channel[expr {[llength $problems] ? ": [join $problems {, }]" : ""}]"
}

# pins: the partition's on its south edge on M5, the top's at the ends of the spine on M4
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![llength [$bterm getBPins]]} { lappend misplaced [$bterm getName] }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$level eq "mme_part"} {
        set ok [expr {[$box yMin] == [$die yMin] && $layer eq "M5"}]
      } else {
        set ok [expr {([$box xMin] == [$die xMin] || [$box xMax] == [$die xMax]) && $layer eq "M4" \
          && [um [$box yMin]] >= $spine_low && [um [$box yMax]] <= $spine_high}]
      }
      if {!$ok} { lappend misplaced [$bterm getName] }
    }
  }
}
set where [expr {$level eq "mme_part" ? "on the south edge on M5" : "at the ends of the spine on M4"}]
result [expr {![llength $misplaced]}] "signal pins $where ([llength $misplaced] elsewhere[expr {[llength $misplaced] ? ", such as [lindex $misplaced 0]" : ""}])"

# routing layers: the flow's setting, and no signal metal above it
set top_number [[$tech findLayer $top_layer] getRoutingLevel]
set setting [dict get $settings MAX_ROUTING_LAYER]
result [expr {[[$tech findLayer $setting] getRoutingLevel] <= $top_number}] "MAX_ROUTING_LAYER is $setting, at most $top_layer"
set high {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach shape [net_shapes $net] {
    if {[[$tech findLayer [lindex $shape 0]] getRoutingLevel] > $top_number} { lappend high [$net getName] }
  }
}
result [expr {![llength $high]}] "no signal metal above $top_layer ([llength [lsort -unique $high]] nets there)"
if {$level eq "mme_part"} {
  set supply_high 0
  foreach net [$block getNets] {
    foreach shape [net_shapes $net] {
      if {[[$tech findLayer [lindex $shape 0]] getRoutingLevel] > $top_number} { incr supply_high }
    }
  }
  result [expr {!$supply_high}] "no metal at all above $top_layer ($supply_high shapes)"
}

# M6 corridors: blocked for the router and free of this level's metal
if {$level eq "mme_part"} {
  set corridors [m6_corridors [um [$die yMin]] [um [$die yMax]]]
  set rows_high [list [list [um [$die yMin]] [um [$die yMax]]]]
} else {
  set south_row [list 0 $spine_low]
  set north_row [list $spine_high [expr {$spine_high + $spine_low}]]
  set corridors [concat [m6_corridors {*}$south_row] [m6_corridors $spine_low $spine_high] [m6_corridors {*}$north_row]]
  set rows_high [list $south_row [list $spine_low $spine_high] $north_row]
}
set m6 [$tech findLayer M6]
foreach corridor $corridors {
  lassign $corridor low high
  set y0 [dbu $low]
  set y1 [dbu $high]
  set blocked 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m6 && [$box yMin] <= $y0 && [$box yMax] >= $y1 && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} { set blocked 1 }
  }
  set metal 0
  foreach net [$block getNets] {
    foreach shape [net_shapes $net] {
      lassign $shape layer - bottom - top
      if {$layer eq "M6" && $top > $y0 && $bottom < $y1} { incr metal }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[$box getTechLayer] eq $m6 && [$box yMax] > $y0 && [$box yMin] < $y1} { incr metal }
      }
    }
  }
  result [expr {$blocked && !$metal}] [format "M6 corridor %.3f to %.3f um: %s, %d shapes in it" $low $high [expr {$blocked ? "blocked" : "not blocked"}] $metal]
}
foreach band $rows_high {
  lassign $band low high
  set share 0.0
  foreach corridor $corridors {
    lassign $corridor bottom top
    if {$bottom >= $low && $top <= $high} { set share [expr {$share + ($top - $bottom) / ($high - $low)}] }
  }
  result [expr {$share >= 1.0 / 3 - 1e-6}] [format "corridors hold %.1f%% of the M6 tracks from %.1f to %.1f um" [expr {100 * $share}] $low $high]
}

# scan: every flop a scan flop, and the chains traced from each scan_in port through SI and QN,
# and through partitions, to their scan_out ports
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver NULL
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

# the next scan input behind a net, through the buffers and inverters that repair put on it:
# a flop's SI, a partition's scan_in or a scan_out port
proc next_scan_input {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" || ([[[$iterm getInst] getMaster] isBlock] && [string match {scan_in*} $pin])} { return $iterm }
    }
    foreach port [$net getBTerms] { if {[$port getIoType] eq "OUTPUT"} { return $port } }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} { lappend nets $out }
      }
    }
  }
  return NULL
}

set flops 0
set plain 0
foreach cell $cells {
  set name [[$cell getMaster] getName]
  if {[string match SDFH* $name]} { incr flops }
  if {[regexp {^(DFF|DHL|DLL)} $name]} { incr plain }
}
result [expr {$plain == 0}] "every flop is a scan flop ($flops scan, $plain without scan)"

set chains {}
set traced 0
set inputs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} { lappend inputs [list $chain $bterm] }
}
foreach input [lsort -integer -index 0 $inputs] {
  lassign $input chain bterm
  set net [$bterm getNet]
  set length 0
  set domains {}
  set passed {}
  set end ""
  while {$net ne "NULL" && $length <= $flops} {
    set next [next_scan_input $net]
    if {$next eq "NULL"} break
    if {[string match *dbBTerm* $next]} { set end [$next getName]; break }
    set inst [$next getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend passed [$inst getName]
      dict set domains [clock_root [[$inst findITerm clk] getNet]] 1
      set net [[$inst findITerm [string map {scan_in scan_out} [[$next getMTerm] getName]]] getNet]
      continue
    }
    incr length
    dict set domains [clock_root [[$inst findITerm CLK] getNet]] 1
    set net [[$inst findITerm QN] getNet]
  }
  incr traced $length
  lappend chains $chain
  set limit [expr {[llength $passed] ? $max_joined_chain : $max_chain}]
  set ok [expr {$end eq "scan_out\[$chain\]" && $length <= $limit && [dict size $domains] == 1}]
  set through [expr {[llength $passed] ? " through [join $passed {, }]" : ""}]
  result $ok "chain $chain: $length flops$through, clocked by [join [dict keys $domains] {, }], ends at [expr {$end eq "" ? "no port" : $end}]"
}
result [expr {[llength $chains] == $chains_wanted}] "[llength $chains] chains, $chains_wanted wanted"
result [expr {$traced == $flops}] "chains hold $traced of $flops scan flops"

puts [expr {$failures ? "check_floorplan: $failures targets missed" : "check_floorplan: all targets met"}]
exit [expr {$failures ? 1 : 0}]
