# Run by openroad on the top's DEF (BUMP_DEF, with BUMP_LEFS), from the repository root. Writes the
# bump plan (BUMP_PLAN) and the sign-off sources (BUMP_SOURCES), and stops on a pad with no M9
# strap of its net under it.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach lef $::env(BUMP_LEFS) { read_lef $lef }
read_def $::env(BUMP_DEF)
source [file join [file dirname [info script]] geometry.tcl]

# The array has a 50-um pitch with VDD and VSS on alternate rows. A VDD row runs along the middle
# of the spine, so the rows are symmetric about it and the mirrored south row of partitions sees
# the same bumps as the north row. Columns stand midway between the 50-um grid lines.
set pad 16.0
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set middle [expr {$height + $spine / 2.0}]
set first_row [expr {$middle - floor(($middle - $pad / 2.0) / $bump_pitch) * $bump_pitch}]

# M9 straps of each supply net, as x ranges
set straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M9"} continue
      dict lappend straps $net [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
    }
  }
}

set plan [open $::env(BUMP_PLAN) w]
puts $plan [format "%-4s %8s %8s  %s" net x_um y_um "M9 straps under the pad (centre x, um)"]
set points {VDD {} VSS {}}
set bumps {VDD 0 VSS 0}
set row 0
for {set y $first_row} {$y + $pad / 2.0 <= $die_height + 1e-6} {set y [expr {$y + $bump_pitch}]} {
  set net [expr {abs(fmod($y - $middle, 2 * $bump_pitch)) < 1e-6 ? "VDD" : "VSS"}]
  for {set x [expr {$bump_pitch / 2.0}]} {$x + $pad / 2.0 <= $die_width + 1e-6} {set x [expr {$x + $bump_pitch}]} {
    set under {}
    foreach strap [lsort -unique [dict get $straps $net]] {
      lassign $strap low high
      if {$low >= $x - $pad / 2.0 - 1e-6 && $high <= $x + $pad / 2.0 + 1e-6} { lappend under [expr {($low + $high) / 2.0}] }
    }
    if {![llength $under]} {
      utl::error FLW 70 [format "The %s bump at (%.1f, %.1f) um has no M9 strap of its net under its pad." $net $x $y]
    }
    foreach centre $under {
      foreach step {-6 -2 2 6} {
        dict lappend points $net [format {["M9", %.3f, %.3f]} $centre [expr {$y + $step}]]
      }
    }
    dict incr bumps $net
    puts $plan [format "%-4s %8.1f %8.1f  %s" $net $x $y [join [lmap centre $under { format %.1f $centre }] ", "]]
  }
}
close $plan

set sources [open $::env(BUMP_SOURCES) w]
foreach net {VDD VSS} {
  puts $sources "sources.$net = \[\n  [join [dict get $points $net] ",\n  "],\n\]"
}
close $sources
utl::info FLW 71 [format "Bumps: %d VDD and %d VSS, rows from %.1f um every %.0f um, pad %.0f um." \
  [dict get $bumps VDD] [dict get $bumps VSS] $first_row $bump_pitch $pad]
