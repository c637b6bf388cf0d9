read_db $::env(HANDOFF_ODB)
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)

# The encoder's buses cross the cluster in the M6 corridors of both partition rows and the spine,
# so the abstract covers M6 only between them. The one M6 cover that the writer puts down is cut
# into those bands.
source [file join [file dirname [info script]] corridors.tcl]
if {[[ord::get_db] findMaster mme_part] eq "NULL"} { utl::error FLW 100 "The top's database holds no partition." }
source [file join [file dirname [info script]] mme_top geometry.tcl]
set block [ord::get_db_block]
set die [$block getDieArea]
set top [ord::dbu_to_microns [$die yMax]]
set width [ord::dbu_to_microns [$die xMax]]

set bottom [ord::dbu_to_microns [$die yMin]]
set bands {}
foreach corridor [concat [m6_corridors 0 $height] [m6_corridors $height [expr {$height + $spine}]] \
  [m6_corridors [expr {$height + $spine}] [expr {2 * $height + $spine}]]] {
  lassign $corridor low high
  lappend bands [format "     RECT  0 %.4f %.4f %.4f ;" $bottom $width $low]
  set bottom $high
}
lappend bands [format "     RECT  0 %.4f %.4f %.4f ;" $bottom $width $top]

set handle [open $::env(HANDOFF_LEF)]
set lines [split [read $handle] \n]
close $handle
set kept {}
set obstruction 0
set layer ""
set cut 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} { set obstruction 1 }
  if {$obstruction && [regexp {^\s*END\s*$} $line]} { set obstruction 0 }
  if {$obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    lappend kept $line
    if {$layer eq "M6"} { lappend kept {*}$bands }
    continue
  }
  if {$obstruction && $layer eq "M6" && [regexp {^\s*RECT\s} $line]} {
    incr cut
    continue
  }
  lappend kept $line
}
if {$cut != 1} { utl::error FLW 101 "Expected one M6 cover in the top's abstract, found $cut." }
set handle [open $::env(HANDOFF_LEF) w]
puts -nonewline $handle [join $kept \n]
close $handle
utl::info FLW 102 "M6 left free in [expr {[llength $bands] - 1}] corridors of the top's abstract."
