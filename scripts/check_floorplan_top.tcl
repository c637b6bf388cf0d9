# run by openroad from the repository root, the partition first, since the top reads its corridors;
# exits 1 on a missed target and 2 when it can't judge
set level $::env(LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7

# targets
set utilization 0.53
set utilization_slack 0.05
set bump_pitch 50.0
set max_channel 10.0
set corridor_share [expr {1.0 / 3}]
set slvt_share 0.25
# a free band narrower than the M6 strap pitch is only a gap between straps or wires
set min_corridor_um 5.4

proc give_up {text} {
  puts "check_floorplan_top: $text"
  exit 2
}

foreach name {DEF CORRIDORS} {
  if {![info exists ::env($name)]} { give_up "$name is not set" }
}
if {![file readable $::env(DEF)]} { give_up "no DEF $::env(DEF)" }

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_def $::env(DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0
proc result {ok text} {
  global failures
  if {!$ok} { incr failures }
  puts [format "%-4s %s" [expr {$ok ? "ok" : "FAIL"}] $text]
}
proc um {value} { ord::dbu_to_microns $value }

# a master's box in the die, for the orientations that the floorplans use
proc placed {inst box} {
  set bounds [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient eq "R0"} {
    return [list [expr {[$bounds xMin] + [$box xMin]}] [expr {[$bounds yMin] + [$box yMin]}] \
      [expr {[$bounds xMin] + [$box xMax]}] [expr {[$bounds yMin] + [$box yMax]}]]
  }
  if {$orient eq "MX"} {
    return [list [expr {[$bounds xMin] + [$box xMin]}] [expr {[$bounds yMax] - [$box yMax]}] \
      [expr {[$bounds xMin] + [$box xMax]}] [expr {[$bounds yMax] - [$box yMin]}]]
  }
  give_up "[$inst getName] stands $orient"
}

# cells by kind
set physical {^(TAPCELL|FILLER|DECAP)}
set cell_area 0.0
set cells 0
set slvt 0
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name eq "mme_part"} {
    lappend partitions $inst
    continue
  }
  if {[regexp $physical $name] && ![string match TAPCELL* $name]} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock] || [string match TAPCELL* $name]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
}
if {!$cells} { give_up "no standard cell in $::env(DEF)" }

# threshold voltage mix of the level's own logic
result [expr {$slvt <= $slvt_share * $cells}] \
  [format "SLVT %d of %d cells, %.1f%%, at most %.0f%%" $slvt $cells [expr {100.0 * $slvt / $cells}] [expr {100 * $slvt_share}]]

# utilization: cells, taps and macros over the core, without fill and decap
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {$level eq "mme_part"} {
  set used [expr {$cell_area / $core_area}]
  result [expr {abs($used - $utilization) <= $utilization_slack}] \
    [format "utilization %.1f%%, target %.0f%% within %.0f points" [expr {100 * $used}] [expr {100 * $utilization}] [expr {100 * $utilization_slack}]]
} else {
  set partition_area 0.0
  foreach inst $partitions {
    set box [$inst getBBox]
    set partition_area [expr {$partition_area + [um [$box getDX]] * [um [$box getDY]]}]
  }
  # the top's rows stop at the partitions, so the die is the reference
  set free [expr {[um [$die dx]] * [um [$die dy]] - $partition_area}]
  result [expr {$free > 0}] [format "top logic %.0f um2 in the %.0f um2 outside the partitions, %.1f%%" \
    $cell_area $free [expr {$free > 0 ? 100 * $cell_area / $free : 0}]]
}

# every M6 shape of the level as a y range: wires, special wires, pins, and cells' and macros' own
# metal, but not the partitions', which their own run measures
set m6 [$tech findLayer M6]
set metal {}
proc add_metal {box} {
  global metal
  lappend metal [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $m6} { add_metal $box }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape getTechLayer] eq $m6} { lappend metal [list [$shape yMin] [$shape yMax] [$shape xMin] [$shape xMax]] }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] eq $m6} { add_metal $box }
    }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "mme_part"} continue
  set boxes {}
  foreach box [$master getObstructions] { lappend boxes $box }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] { lappend boxes $box }
    }
  }
  foreach box $boxes {
    if {[$box getTechLayer] ne $m6} continue
    lassign [placed $inst $box] left bottom right top
    lappend metal [list $bottom $top $left $right]
  }
}

# M6 tracks free of metal between y0 and y1 (dbu), over the x range x0 to x1: the centre lines of
# the tracks whose wire and spacing touch no shape
set grid [$block findTrackGrid $m6]
if {$grid eq "NULL"} { give_up "no M6 tracks in the DEF" }
set track_ys [$grid getGridY]
if {![llength $track_ys]} { give_up "M6 has no horizontal tracks" }
set reach [expr {[$m6 getWidth] / 2 + [$m6 getSpacing]}]
proc free_tracks {y0 y1 x0 x1} {
  global track_ys reach metal
  set tracks [lsort -integer [lmap y $track_ys { expr {$y >= $y0 && $y <= $y1 ? $y : [continue]} }]]
  set taken {}
  foreach shape $metal {
    lassign $shape bottom top left right
    if {$right <= $x0 || $left >= $x1 || $top + $reach <= $y0 || $bottom - $reach >= $y1} continue
    dict set taken [list $bottom $top] 1
  }
  set free {}
  set spans [lsort -integer -index 0 [dict keys $taken]]
  set index 0
  foreach y $tracks {
    set blocked 0
    foreach span $spans {
      lassign $span bottom top
      if {$bottom - $reach >= $y} break
      if {$top + $reach > $y} { set blocked 1; break }
    }
    if {!$blocked} { lappend free $y }
  }
  return [list [llength $tracks] $free]
}

# corridors: runs of consecutive free tracks, as {low high} in dbu of the track centres
proc runs {free} {
  global track_ys min_corridor_um
  set pitch [expr {[lindex $track_ys 1] - [lindex $track_ys 0]}]
  set min_corridor_tracks [expr {int(ceil([ord::microns_to_dbu $min_corridor_um] / double($pitch)))}]
  set found {}
  set start ""
  set last ""
  foreach y [concat $free [list ""]] {
    if {$y ne "" && $last ne "" && $y - $last == $pitch} { set last $y; continue }
    if {$start ne "" && ($last - $start) / $pitch + 1 >= $min_corridor_tracks} { lappend found [list $start $last] }
    set start $y
    set last $y
  }
  return $found
}

# spans that match a mirror or another row: each overlaps one of the others by 90% of the narrower
proc unmatched {spans others} {
  set missing {}
  foreach span $spans {
    lassign $span low high
    set matched 0
    foreach other $others {
      lassign $other other_low other_high
      set overlap [expr {min($high, $other_high) - max($low, $other_low)}]
      if {$overlap >= 0.9 * min($high - $low, $other_high - $other_low)} { set matched 1 }
    }
    if {!$matched} { lappend missing $span }
  }
  return $missing
}

proc show {spans {offset 0}} {
  join [lmap span $spans { format "%.2f-%.2f" [um [expr {[lindex $span 0] - $offset}]] [um [expr {[lindex $span 1] - $offset}]] }] ", "
}

if {$level eq "mme_part"} {
  # the partition's own corridors, symmetric about its mid-height
  lassign [free_tracks [$die yMin] [$die yMax] [$die xMin] [$die xMax]] total free
  set corridors [runs $free]
  set in_corridors 0
  foreach span $corridors { incr in_corridors [expr {[llength [lmap y $free { expr {$y >= [lindex $span 0] && $y <= [lindex $span 1] ? $y : [continue]} }]]}] }
  result [expr {$in_corridors >= $corridor_share * $total}] \
    [format "M6 corridors hold %d of %d tracks, %.1f%%: %s um" $in_corridors $total [expr {100.0 * $in_corridors / $total}] [show $corridors]]
  set height [$die dy]
  set mirrors [lmap span $corridors { list [expr {$height - [lindex $span 1]}] [expr {$height - [lindex $span 0]}] }]
  set missing [unmatched $corridors $mirrors]
  result [expr {[llength $corridors] && ![llength $missing]}] \
    "corridors symmetric about the mid-height[expr {[llength $missing] ? ": no mirror for [show $missing] um" : ""}]"
  set out [open $::env(CORRIDORS) w]
  puts $out [list [um $height] [lmap span $corridors { list [um [lindex $span 0]] [um [lindex $span 1]] }]]
  close $out
} else {
  if {[llength $partitions] != 8} { give_up "[llength $partitions] partition instances, 8 expected" }
  if {![file readable $::env(CORRIDORS)]} { give_up "no corridors of the partition in $::env(CORRIDORS); its run comes first" }
  set in [open $::env(CORRIDORS)]
  lassign [read $in] part_height part_corridors
  close $in

  # partition origins on the bump grid, rows and channels
  set problems {}
  set rows {}
  foreach inst $partitions {
    set box [$inst getBBox]
    set x [um [$box xMin]]
    set y [um [$box yMin]]
    if {abs($x / $bump_pitch - round($x / $bump_pitch)) > 1e-6 || abs($y / $bump_pitch - round($y / $bump_pitch)) > 1e-6} {
      lappend problems [format "%s at (%.3f, %.3f)" [$inst getName] $x $y]
    }
    dict lappend rows [$box yMin] $inst
    if {abs([um [$box getDY]] - $part_height) > 1e-6} { give_up "[$inst getName] is [um [$box getDY]] um high, its DEF $part_height" }
  }
  result [expr {![llength $problems]}] \
    "partition origins on the $bump_pitch um grid[expr {[llength $problems] ? ": not [join $problems {, }]" : ""}]"

  set widest 0.0
  foreach {y members} $rows {
    set boxes [lsort -integer -index 0 [lmap inst $members { set box [$inst getBBox]; list [$box xMin] [$box xMax] }]]
    for {set index 1} {$index < [llength $boxes]} {incr index} {
      set widest [expr {max($widest, [um [expr {[lindex $boxes $index 0] - [lindex $boxes [expr {$index - 1}] 1]}]])}]
    }
  }
  result [expr {[dict size $rows] == 2 && $widest <= $max_channel + 1e-6}] \
    [format "%d rows, widest channel between partitions %.3f um, at most %.0f um" [dict size $rows] $widest $max_channel]

  # corridors of each row: tracks free in the partition and of top metal across the whole die
  set lined_up {}
  foreach {y members} $rows {
    set inst [lindex $members 0]
    set box [$inst getBBox]
    set mirrored [expr {[$inst getOrient] in {MX R180 MXR90}}]
    set inside {}
    foreach span $part_corridors {
      lassign $span low high
      if {$mirrored} { lassign [list [expr {$part_height - $high}] [expr {$part_height - $low}]] low high }
      lappend inside [list [expr {[$box yMin] + [ord::microns_to_dbu $low]}] [expr {[$box yMin] + [ord::microns_to_dbu $high]}]]
    }
    lassign [free_tracks [$box yMin] [$box yMax] [$die xMin] [$die xMax]] total free
    set both [lmap track $free {
      set kept 0
      foreach span $inside { if {$track >= [lindex $span 0] && $track <= [lindex $span 1]} { set kept 1 } }
      expr {$kept ? $track : [continue]}
    }]
    set corridors [runs $both]
    set held 0
    foreach span $corridors { incr held [llength [lmap track $both { expr {$track >= [lindex $span 0] && $track <= [lindex $span 1] ? $track : [continue]} }]] }
    result [expr {$total && $held >= $corridor_share * $total}] [format "row at %.1f um (%s): corridors hold %d of %d M6 tracks, %.1f%%: %s um" \
      [um $y] [$inst getOrient] $held $total [expr {$total ? 100.0 * $held / $total : 0}] [show $corridors]]
    lappend lined_up [lmap span $corridors { list [expr {[lindex $span 0] - [$box yMin]}] [expr {[lindex $span 1] - [$box yMin]}] }]
  }
  set missing [concat [unmatched [lindex $lined_up 0] [lindex $lined_up 1]] [unmatched [lindex $lined_up 1] [lindex $lined_up 0]]]
  result [expr {![llength $missing]}] \
    "corridors at the same heights in both rows of partitions[expr {[llength $missing] ? ", not [show $missing] um above the row's edge" : ""}]"

  # a V6 via of the top's M7 on every supply pin of every partition
  set vias {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} continue
        set via [$box getBlockVia]
        if {$via eq "NULL"} { set via [$box getTechVia] }
        if {[[$via getBottomLayer] getName] ne "M6" || [[$via getTopLayer] getName] ne "M7"} continue
        dict lappend vias "$net_name [expr {([$box xMin] + [$box xMax]) / 2}]" [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  set pins 0
  set bare {}
  foreach inst $partitions {
    foreach net_name {VDD VSS} {
      set mterm [[$inst getMaster] findMTerm $net_name]
      if {$mterm eq "NULL"} { give_up "the partition has no pin $net_name" }
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[[$box getTechLayer] getName] ne "M6"} continue
          lassign [placed $inst $box] left bottom right top
          set key "$net_name [expr {($left + $right) / 2}]"
          incr pins
          set found 0
          foreach y [expr {[dict exists $vias $key] ? [dict get $vias $key] : {}}] {
            if {$y > $bottom && $y < $top} { set found 1; break }
          }
          if {!$found} {
            lappend bare [format "%s %s at (%.3f, %.3f)" [$inst getName] $net_name \
              [um [expr {($left + $right) / 2}]] [um [expr {($bottom + $top) / 2}]]]
          }
        }
      }
    }
  }
  if {!$pins} { give_up "the partitions have no M6 supply pin" }
  result [expr {![llength $bare]}] [format "%d partition supply pins, %d without a V6 via from M7%s" $pins [llength $bare] \
    [expr {[llength $bare] ? ": [join [lrange $bare 0 3] {; }]" : ""}]]

  # the spine's own corridors
  set edges [lsort -integer [concat {*}[lmap {y members} $rows { set box [[lindex $members 0] getBBox]; list [$box yMin] [$box yMax] }]]]
  set spine_low [lindex $edges 1]
  set spine_high [lindex $edges 2]
  lassign [free_tracks $spine_low $spine_high [$die xMin] [$die xMax]] total free
  set corridors [runs $free]
  set in_corridors 0
  foreach span $corridors { incr in_corridors [llength [lmap y $free { expr {$y >= [lindex $span 0] && $y <= [lindex $span 1] ? $y : [continue]} }]] }
  result [expr {$total && $in_corridors >= $corridor_share * $total}] \
    [format "spine M6 corridors hold %d of %d tracks, %.1f%%: %s um" $in_corridors $total [expr {$total ? 100.0 * $in_corridors / $total : 0}] [show $corridors]]

  # bump plan: rows on the 50-um pitch, VDD and VSS alternating, the same bumps over every partition
  if {![info exists ::env(BUMP_PLAN)] || ![file readable $::env(BUMP_PLAN)]} { give_up "no bump plan" }
  set in [open $::env(BUMP_PLAN)]
  set bumps {}
  foreach line [split [read $in] \n] {
    if {[regexp {^(VDD|VSS)\s+([-\d.]+)\s+([-\d.]+)} $line -> net x y]} { lappend bumps [list $x $y $net] }
  }
  close $in
  if {![llength $bumps]} { give_up "no bump in $::env(BUMP_PLAN)" }

  set problems {}
  set bump_rows {}
  set phase_x [expr {fmod([lindex $bumps 0 0], $bump_pitch)}]
  set phase_y [expr {fmod([lindex $bumps 0 1], $bump_pitch)}]
  foreach bump $bumps {
    lassign $bump x y net
    foreach {value phase} [list $x $phase_x $y $phase_y] {
      set off [expr {fmod($value - $phase + 0.5 * $bump_pitch, $bump_pitch) - 0.5 * $bump_pitch}]
      if {abs($off) > 0.5} { lappend problems [format "%s bump at (%.1f, %.1f) off the grid" $net $x $y] }
    }
    dict lappend bump_rows [expr {round(($y - $phase_y) / $bump_pitch)}] [list $x $net]
  }
  set previous ""
  foreach row [lsort -integer [dict keys $bump_rows]] {
    set nets [lsort -unique [lmap bump [dict get $bump_rows $row] { lindex $bump 1 }]]
    if {[llength $nets] != 1} { lappend problems "row $row mixes $nets" }
    if {$previous ne "" && ($row != [lindex $previous 0] + 1 || $nets eq [lindex $previous 1])} {
      lappend problems "row $row ($nets) does not alternate with the row below"
    }
    set xs [lsort -real [lmap bump [dict get $bump_rows $row] { lindex $bump 0 }]]
    for {set index 1} {$index < [llength $xs]} {incr index} {
      if {abs([lindex $xs $index] - [lindex $xs [expr {$index - 1}]] - $bump_pitch) > 0.5} { lappend problems "row $row has a gap at [lindex $xs $index] um" }
    }
    set previous [list $row $nets]
  }
  result [expr {![llength $problems]}] [format "%d bumps in %d rows on the %.0f um pitch, VDD and VSS on alternate rows%s" \
    [llength $bumps] [dict size $bump_rows] $bump_pitch [expr {[llength $problems] ? ": [join [lrange $problems 0 3] {; }]" : ""}]]

  # each partition sees the same bumps in its own coordinates
  set views {}
  foreach inst $partitions {
    set box [$inst getBBox]
    set mirrored [expr {[$inst getOrient] in {MX R180 MXR90}}]
    set seen {}
    foreach bump $bumps {
      lassign $bump x y net
      set local_x [expr {$x - [um [$box xMin]]}]
      set local_y [expr {$y - [um [$box yMin]]}]
      if {$local_x < 0 || $local_y < 0 || $local_x > [um [$box getDX]] || $local_y > [um [$box getDY]]} continue
      if {$mirrored} { set local_y [expr {[um [$box getDY]] - $local_y}] }
      lappend seen [format "%s %.1f %.1f" $net $local_x $local_y]
    }
    dict set views [$inst getName] [lsort $seen]
  }
  set reference [dict get $views [[lindex $partitions 0] getName]]
  set differing [lmap {name seen} $views { expr {$seen eq $reference ? [continue] : $name} }]
  result [expr {[llength $reference] && ![llength $differing]}] \
    "every partition sees the same [llength $reference] bumps[expr {[llength $differing] ? ", not [join $differing {, }]" : ""}]"
}

puts [expr {$failures ? "check_floorplan_top: $level misses $failures targets" : "check_floorplan_top: $level meets every target"}]
exit [expr {$failures ? 1 : 0}]
