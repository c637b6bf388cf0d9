# all pins are on M5 on the south edge, which faces the spine. Fill enters the spine at its west
# end and jobs and results at its east end, so the data pins run fill, memory test, job, results
# from west to east. Each scan chain's pins sit at the foot of the strip of flops that it takes.
set block [ord::get_db_block]
set width [ord::dbu_to_microns [[$block getDieArea] dx]]

proc bus {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^${name}(\\\[(\\d+)\\\])?\$" [$bterm getName] -> - index]} {
      lappend bits [list [expr {$index eq "" ? -1 : $index}] [$bterm getName]]
    }
  }
  lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }
}

# M5 tracks start at 0.012 um with a 0.048 um pitch
set pitch 0.048
set offset 0.012
set tracks [expr {int(($width - $offset) / $pitch)}]

# data pins spread evenly, 2 um clear of the corners
set order {}
foreach name {
  fill_valid fill_last fill_list fill_col fill_row fill_data fill_start fill_free
  bist_start bist_done bist_fail
  job_valid job_last job_data job_ready
  res_ready res_valid res_last res_data
} {
  lappend order {*}[bus $name]
}
set first [expr {int(2.0 / $pitch)}]
set step [expr {double($tracks - 2 * $first) / [llength $order]}]
set wanted {}
set slot 0
foreach name $order {
  lappend wanted $name [expr {$first + int($slot * $step)}]
  incr slot
}

set middle [expr {$tracks / 2}]
foreach name {clk rst_n scan_en test_mode} offset_tracks {0 3 6 9} {
  lappend wanted $name [expr {$middle + $offset_tracks}]
}

set strip [expr {double($tracks) / [llength [bus scan_in]]}]
set chain 0
foreach input [bus scan_in] output [bus scan_out] {
  lappend wanted $input [expr {int(($chain + 0.25) * $strip)}]
  lappend wanted $output [expr {int(($chain + 0.75) * $strip)}]
  incr chain
}

# a pin whose track is taken moves east to the next free one
set taken {}
foreach {name track} $wanted {
  while {[dict exists $taken $track]} { incr track }
  dict set taken $track 1
  place_pin -pin_name $name -layer M5 -location [list [expr {$offset + $track * $pitch}] 0] -force_to_die_boundary
}
