# The package fixes the partitions on the bump pitch. A column is the partition's width and a
# channel of at most 10 um, and a row pitch is its height and the spine, whole bump pitches both,
# so the spine takes what the height leaves above its 50-um minimum.
set bump_pitch 50.0
set max_channel 10.0
set min_spine 50.0

set partition_master [[ord::get_db] findMaster mme_part]
set width [ord::dbu_to_microns [$partition_master getWidth]]
set height [ord::dbu_to_microns [$partition_master getHeight]]
set pitch [expr {ceil($width / $bump_pitch - 1e-9) * $bump_pitch}]
set row_pitch [expr {ceil(($height + $min_spine) / $bump_pitch - 1e-9) * $bump_pitch}]
set spine [expr {$row_pitch - $height}]
if {$pitch - $width > $max_channel + 1e-6} {
  utl::error FLW 30 "A partition $width um wide leaves a channel over $max_channel um on the $bump_pitch um pitch."
}
