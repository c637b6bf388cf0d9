# Timing repair against the built tree. The SDC is read again, so that the port budgets count from
# the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# partition clock pins
# The tree builder ends at each partition's clock pin and counts only the insertion that the
# partition's timing model states, so the partitions' registers came 31 to 63 ps ahead of the top's.
# Each pin is therefore delayed by buffers until the partition's mean register arrival, measured
# from its clock port when its views were written, meets the top registers' mean at the slow corner.
# The placement estimate of the clock wires puts the partitions' pins 10 to 15 ps earlier against
# the top's registers than the extracted layout does (top_route_5), so the aim is that much earlier.
source $::env(PARTITION_INSERTION)
set allowance 12.0
set target [expr {[mean_clock_arrival clk WC] - $partition_insertion(WC) - $allowance}]
utl::info FLW 80 "Partition clock pins aimed at [format %.1f $target] ps at WC."

proc pin_arrival {pin} {
  with_output_to_variable text { report_arrival -scene WC -digits 3 $pin }
  if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    utl::error FLW 81 "No clock arrival at [get_full_name $pin]."
  }
  expr {($early + $late) / 2}
}

set partitions {}
foreach cell [get_cells u_part*] { lappend partitions [get_full_name $cell] }
foreach partition [lsort $partitions] {
  set pin [get_pins $partition/clk]
  set arrival [pin_arrival $pin]
  set before $arrival
  set step 20.0
  set count 0
  while {$target - $arrival > 0.5 * $step && $count < 8} {
    set driver [[[[[ord::get_db_block] findITerm $partition/clk] getNet] getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name partition_clock_delay -net_name partition_clock_delay
    estimate_parasitics -placement
    set next [pin_arrival $pin]
    set step [expr {$next - $arrival}]
    set arrival $next
    incr count
  }

  # one buffer moves the pin by about 40 ps, so the last one takes the size that lands nearest
  if {$count} {
    set last [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    set best [get_property $last ref_name]
    set error [expr {abs($target - $arrival)}]
    foreach size {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R} {
      replace_cell $last $size
      estimate_parasitics -placement
      set trial [pin_arrival $pin]
      if {abs($target - $trial) < $error} {
        set best $size
        set error [expr {abs($target - $trial)}]
      }
    }
    replace_cell $last $best
    estimate_parasitics -placement
    set arrival [pin_arrival $pin]
  }
  utl::info FLW 82 "$partition clock pin: [format %.1f $before] ps, $count buffers, [format %.1f $arrival] ps."
}

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
