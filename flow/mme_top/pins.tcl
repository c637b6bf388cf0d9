# Pins are on M4 at the ends of the spine: the reference fill at the west end, jobs, results, the
# AHB port and the clocks at the east end. Chain 8q + k leaves u_part<q+4> and takes top flops near
# it, so chains 0 to 15 leave at the west end and the rest at the east end. rst_n only feeds the two
# reset synchronizers, and enters beside fill_ready, whose port budget leaves it the least time.
source [file join [file dirname [info script]] geometry.tcl]
set block [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]

proc bus {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^${name}(\\\[(\\d+)\\\])?\$" [$bterm getName] -> - index]} {
      lappend bits [list [expr {$index eq "" ? -1 : $index}] [$bterm getName]]
    }
  }
  lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }
}

# M4 tracks start at 0.012 um with a 0.048 um pitch; 2 um stay clear at each side of the spine
set track_pitch 0.048
set offset 0.012
set first [expr {int(ceil(($height + 2.0 - $offset) / $track_pitch))}]
set last [expr {int(floor(($height + $spine - 2.0 - $offset) / $track_pitch))}]

set west {}
foreach name {fill_valid fill_last fill_part fill_list fill_col fill_row fill_data fill_ready rst_n} { lappend west {*}[bus $name] }
set east {}
foreach name {
  res_valid res_last res_data res_ready job_valid job_last job_data job_ready
  clk hclk hresetn
  ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hburst ahb_hprot ahb_hwdata ahb_hready ahb_hreadyout ahb_hresp ahb_hrdata
  scan_en test_mode
} {
  lappend east {*}[bus $name]
}
foreach input [bus scan_in] output [bus scan_out] {
  regexp {\[(\d+)\]} $input -> chain
  if {$chain < 16} { lappend west $input $output } else { lappend east $input $output }
}

foreach side {west east} x [list 0 $die_width] {
  set names [set $side]
  set step [expr {double($last - $first) / max(1, [llength $names] - 1)}]
  set slot 0
  foreach name $names {
    set y [expr {$offset + ($first + round($slot * $step)) * $track_pitch}]
    place_pin -pin_name $name -layer M4 -location [list $x $y] -force_to_die_boundary
    incr slot
  }
}
