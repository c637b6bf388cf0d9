set utilization 0.53
set bump_pitch 50.0
set min_channel 5.0
set max_channel 10.0
set margin 1.08

# area of the netlist, with the flops counted as the scan flops that replace them later
set db [ord::get_db]
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set core_goal [expr {$area / $utilization}]

# The partitions sit on the bump pitch: a height plus the 50-um spine, and a width plus a channel of
# 5 to 10 um, are whole pitches. Of the near-square outlines, those within a point of the best
# utilization are kept, and the narrowest of them wins, because the spine's long wires run along
# the cluster's width.
set outlines {}
for {set rows 1} {$rows <= 20} {incr rows} {
  set height [expr {$rows * $bump_pitch}]
  for {set columns 1} {$columns <= 20} {incr columns} {
    set pitch [expr {$columns * $bump_pitch}]
    set width [expr {round($core_goal / ($height - 2 * $margin)) + 2 * $margin}]
    set width [expr {min(max($width, $pitch - $max_channel), $pitch - $min_channel)}]
    set ratio [expr {$width / $height}]
    if {$ratio < 0.67 || $ratio > 1.5} continue
    set util [expr {$area / (($width - 2 * $margin) * ($height - 2 * $margin))}]
    lappend outlines [list [expr {abs($util - $utilization)}] $width $height $util]
  }
}
set closest [lindex [lsort -real -index 0 $outlines] 0 0]
set kept {}
foreach outline $outlines {
  if {[lindex $outline 0] <= $closest + 0.01} { lappend kept $outline }
}
lassign [lindex [lsort -real -index 1 $kept] 0] - width height util

set ::env(DIE_AREA) [list 0 0 $width $height]
set ::env(CORE_AREA) [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
puts [format "outline: cells and macros %.0f um2, die %.1f x %.1f um, %.1f%% of the core" $area $width $height [expr {100 * $util}]]
