set utilization 0.53
set bump_pitch 50.0
set channel 5.0
set min_spine 50.0
set max_aspect 1.2
set margin 1.08

# Taps and the setup repair at placement added 2.1% to the netlist's area in the trial layout.
# The outline is sized for the placed area, so that the placed design is at the utilization.
set placement_growth 1.02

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
set placed_area [expr {$area * $placement_growth}]
set core_goal [expr {$placed_area / $utilization}]

# Partition origins lie on the bump pitch. The width and a 5-um channel make the column pitch, and
# the height and the spine make the row pitch, with a spine of at least 50 um. The narrowest column
# pitch that gives a near-square outline at the utilization is taken, and the spine takes what the
# height leaves of the next whole row pitch.
for {set pitch $bump_pitch} {1} {set pitch [expr {$pitch + $bump_pitch}]} {
  set width [expr {$pitch - $channel}]
  if {$width <= 2 * $margin} continue
  set height [expr {ceil($core_goal / ($width - 2 * $margin) + 2 * $margin)}]
  set aspect [expr {max($width / $height, $height / $width)}]
  if {$aspect <= $max_aspect} break
  if {$width > 2 * $height} {
    utl::error FLW 30 "No column pitch gives an outline within an aspect of $max_aspect."
  }
}
set row_pitch [expr {ceil(($height + $min_spine) / $bump_pitch) * $bump_pitch}]
set spine [expr {$row_pitch - $height}]
set core_area [expr {($width - 2 * $margin) * ($height - 2 * $margin)}]

set ::env(DIE_AREA) [list 0 0 $width $height]
set ::env(CORE_AREA) [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
puts [format "outline: netlist %.0f um2 with scan flops, %.0f um2 expected at placement" $area $placed_area]
puts [format "outline: die %.1f x %.1f um, aspect %.2f, core %.0f um2 at %.1f%%" \
  $width $height $aspect $core_area [expr {100 * $placed_area / $core_area}]]
puts [format "outline: column pitch %.0f um with a %.1f um channel, row pitch %.0f um with a %.1f um spine" \
  $pitch $channel $row_pitch $spine]
