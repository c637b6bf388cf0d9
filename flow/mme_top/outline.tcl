source [file join [file dirname [info script]] geometry.tcl]
set columns 4

# the core is rounded up to whole rows, so that it holds the north row
set row 0.27
set die_width [expr {$columns * $pitch}]
set die_height [expr {ceil((2 * $height + $spine) / $row) * $row}]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list 0 0 $die_width $die_height]
puts [format "outline: partition %.1f x %.1f um, column pitch %.0f um, spine %.0f um, die %.1f x %.1f um" \
  $width $height $pitch $spine $die_width $die_height]
