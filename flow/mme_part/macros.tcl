# banks 0 to 3 hold list 0 and sit in the north-west corner, banks 4 to 7 list 1 in the north-east,
# with the interpolator between them. The fakeram's pins are on its west edge, so in each cluster
# the west column is mirrored (MY) to face the east column (R0) across the channel that holds the
# list's row registers and fill write register.
set channel 15.0
set site 0.054
# 2.16 um is a whole number of rows and of M4 tracks, so the banks' pins land on track
set row_step 2.16

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

set banks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {(\d+)\D*$} [$inst getName] -> bank]} {
    utl::error FLW 1 "No bank number in the macro name [$inst getName]."
  }
  dict set banks $bank $inst
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
  utl::error FLW 2 "Expected banks 0 to 7, found [lsort -integer [dict keys $banks]]."
}

set master [[dict get $banks 0] getMaster]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set top [expr {floor(($core_y1 - $height) / $row_step) * $row_step}]
set bottom [expr {$top - ceil($height / $row_step) * $row_step}]
set columns [list \
  [expr {$core_x0}] \
  [expr {ceil(($core_x0 + $width + $channel) / $site) * $site}] \
  [expr {floor(($core_x1 - 2 * $width - $channel) / $site) * $site}] \
  [expr {floor(($core_x1 - $width) / $site) * $site}]]

dict for {bank inst} $banks {
  set list [expr {$bank / 4}]
  set column [expr {2 * $list + $bank % 2}]
  set orientation [expr {$bank % 2 ? "R0" : "MY"}]
  set y [expr {($bank % 4) < 2 ? $top : $bottom}]
  place_macro -macro_name [$inst getName] -location [list [lindex $columns $column] $y] -orientation $orientation
}


# The channels are left to the banks' pin escapes by soft blockages. The placer had filled them
# with interpolator registers, whose nets crossed the inner bank columns, and global routing
# overflowed on M6 over those columns. The row and fill registers then sit at the channels' mouths.
foreach left {0 2} {
  set x0 [ord::microns_to_dbu [expr {[lindex $columns $left] + $width}]]
  set x1 [ord::microns_to_dbu [lindex $columns [expr {$left + 1}]]]
  set blockage [odb::dbBlockage_create $block $x0 [ord::microns_to_dbu $bottom] $x1 [$core yMax]]
  $blockage setSoft
}
