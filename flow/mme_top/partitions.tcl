# The south row is mirrored (MX), so that both rows face the spine with the edge that holds their pins.
source [file join [file dirname [info script]] geometry.tcl]

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "mme_part"} continue
  if {![regexp {^u_part([0-7])$} [$inst getName] -> index]} {
    utl::error FLW 32 "Unexpected partition instance [$inst getName]."
  }
  set x [expr {($index % 4) * $pitch}]
  if {$index < 4} {
    place_macro -macro_name [$inst getName] -location [list $x $row_pitch] -orientation R0 -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $x 0] -orientation MX -exact
  }
}

# The partitions' pins are on their own M5 tracks, which miss the top's wherever a column starts
# off the top's 48-nm grid (200 um is no whole number of tracks), and the router then finds no
# access to them. Such a column gets the partition's M5 tracks as a second pattern over its width.
set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M5]]
set track_pitch [ord::microns_to_dbu 0.048]
set track_offset [ord::microns_to_dbu 0.012]
set tracks [expr {[ord::microns_to_dbu $width] / $track_pitch}]
for {set column 0} {$column < 4} {incr column} {
  set origin [ord::microns_to_dbu [expr {$column * $pitch}]]
  if {$origin % $track_pitch == 0} continue
  $grid addGridPatternX [expr {$origin + $track_offset}] $tracks $track_pitch
  utl::info FLW 33 [format "Column %d: partition M5 tracks from %.3f um." $column [ord::dbu_to_microns [expr {$origin + $track_offset}]]]
}
