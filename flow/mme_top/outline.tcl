# columns on the bump pitch with a channel of at most 10 um, rows either side of the spine
set bump_pitch 50.0
set max_channel 10.0
set spine 50.0
set columns 4

set partition [[ord::get_db] findMaster mme_part]
set width [ord::dbu_to_microns [$partition getWidth]]
set height [ord::dbu_to_microns [$partition getHeight]]
set pitch [expr {ceil($width / $bump_pitch) * $bump_pitch}]
if {$pitch - $width > $max_channel} {
  utl::error FLW 30 "A partition $width um wide leaves a channel over $max_channel um on the $bump_pitch um pitch."
}
if {abs(fmod($height + $spine, $bump_pitch)) > 1e-6} {
  utl::error FLW 31 "A partition $height um high and the spine are no whole number of bump pitches."
}

# the core is rounded up to whole rows, so that it holds the north row
set row 0.27
set die_width [expr {$columns * $pitch}]
set die_height [expr {ceil((2 * $height + $spine) / $row) * $row}]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list 0 0 $die_width $die_height]
puts [format "outline: partition %.1f x %.1f um, column pitch %.0f um, die %.1f x %.1f um" $width $height $pitch $die_width $die_height]
