# the encoder's reconstructed-pixel buses cross the cluster on M6. A third of the M6 tracks stays free
# for them in three east-west corridors of equal height, centred on the block's mid-height and a third
# of its height above and below, so that a mirrored copy has its corridors in the same place.
proc m6_corridors {y0 y1} {
  set pitch 0.064
  set height [expr {$y1 - $y0}]
  set band [expr {ceil($height / 9.0 / $pitch) * $pitch}]
  set corridors {}
  foreach centre [list [expr {$y0 + $height / 6.0}] [expr {$y0 + $height / 2.0}] [expr {$y1 - $height / 6.0}]] {
    lappend corridors [list [expr {$centre - $band / 2.0}] [expr {$centre + $band / 2.0}]]
  }
  return $corridors
}
