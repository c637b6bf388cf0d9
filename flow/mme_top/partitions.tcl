# the package fixes the partitions on the bump pitch. The south row is mirrored (MX), so that both
# rows face the spine with the edge that holds their pins.
set bump_pitch 50.0
set spine 50.0

set block [ord::get_db_block]
set partition [[ord::get_db] findMaster mme_part]
set width [ord::dbu_to_microns [$partition getWidth]]
set height [ord::dbu_to_microns [$partition getHeight]]
set pitch [expr {ceil($width / $bump_pitch) * $bump_pitch}]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mme_part"} continue
  if {![regexp {^u_part([0-7])$} [$inst getName] -> index]} {
    utl::error FLW 32 "Unexpected partition instance [$inst getName]."
  }
  set column [expr {$index % 4}]
  if {$index < 4} {
    place_macro -macro_name [$inst getName] -location [list [expr {$column * $pitch}] [expr {$height + $spine}]] -orientation R0 -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list [expr {$column * $pitch}] 0] -orientation MX -exact
  }
}
