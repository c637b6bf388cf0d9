source [file join [file dirname [info script]] .. landings.tcl]

set block [ord::get_db_block]
set m6 [[ord::get_db_tech] findLayer M6]
set pitch [ord::microns_to_dbu $m7_pitch]
set half [expr {[ord::microns_to_dbu $m7_width] / 2}]

# one M6 pin shape at each landing of the top's M7 straps
# The analyses of both levels take the supply at the pins, so the partition's current enters the
# top where the top's vias stand, and its own strap metal counts in its own drop only.
foreach net_name {VSS VDD} {
  set net [$block findNet $net_name]
  set straps {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m6 || [$box getWireShapeType] ne "STRIPE"} continue
      lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![llength $straps]} { utl::error FLW 90 "No M6 strap of $net_name." }

  set port [$block findBTerm $net_name]
  if {$port eq "NULL"} { utl::error FLW 92 "The grid made no pin of $net_name." }
  foreach pin [$port getBPins] { odb::dbBPin_destroy $pin }

  set first [ord::microns_to_dbu [dict get $m7_first $net_name]]
  set count 0
  foreach strap $straps {
    lassign $strap x1 y1 x2 y2
    set x [expr {$first + int(ceil(double($x1 + $half - $first) / $pitch)) * $pitch}]
    for {} {$x + $half <= $x2} {incr x $pitch} {
      set pin [odb::dbBPin_create $port]
      odb::dbBox_create $pin $m6 [expr {$x - $half}] $y1 [expr {$x + $half}] $y2
      $pin setPlacementStatus FIRM
      incr count
    }
  }
  utl::info FLW 91 "$net_name: $count pins on [llength $straps] M6 straps, one at each M7 landing."
}
