# Timing repair against the built tree. The SDC is read again, so that the port budgets count from
# the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# local tree depth
# A partition's registers see its tap, its stub and the partition's own insertion, which its views
# state for each corner. The local tree of each stretch is deepened by a chain of buffers between
# the tap and its local root until the stretch's registers meet that arrival, judged at the slow
# and the fast corner together, so that neither is matched at the other's cost.
foreach corner {WC BC} {
  source [file join $::env(PARTITION_VIEWS_DIR) mme_part_insertion_$corner.tcl]
}
# low-Vt like the trunk and the trees, so that the chain scales with them over the corners: an RVT
# chain and local root put the top's registers 6 ps after the partitions at SS and 20 ps before at FF
set chain_buffer BUFx4_ASAP7_75t_L
set chain_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L}

proc rise_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    utl::error FLW 81 "No clock arrival at [get_full_name $pin] at $corner."
  }
  expr {($early + $late) / 2}
}

# register clock pins below a net, through buffers, inverters and clock gates
proc clock_sinks {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master] || [string match ICG* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $found
}

# takes the buffer in front of a local root out again
proc undo_chain_buffer {local} {
  set net [[$local findITerm A] getNet]
  set buffer [[$net getFirstOutput] getInst]
  set source [[$buffer findITerm A] getNet]
  [$local findITerm A] disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  [$local findITerm A] connect $source
  estimate_parasitics -placement
}

proc mean_arrival {pins corner} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [rise_arrival [get_pins $pin] $corner]}] }
  expr {$sum / [llength $pins]}
}

set block [ord::get_db_block]
foreach inst [lsort [lmap inst [$block getInsts] {
    if {[string match clock_local_* [$inst getName]]} { $inst getName } else continue }]] {
  set local [$block findInst $inst]
  regexp {(\d+)$} $inst -> column
  set sinks [clock_sinks [[$local findITerm Y] getNet]]
  if {![llength $sinks]} { utl::error FLW 83 "No register below $inst." }
  # The port budgets and the balance between the levels count from the mean over all registers, so
  # every stretch aims at the mean arrival of all eight partitions, not at its own column's.
  set partition_pins [lmap cell [get_cells u_part*] { set pin "[get_full_name $cell]/clk" }]

  # the stretch's registers against its partitions, as the offset at the local root's output shifts
  set root [get_pins $inst/Y]
  foreach corner {WC BC} {
    set target [expr {[mean_arrival $partition_pins $corner] + $partition_insertion($corner)}]
    dict set gap $corner [expr {$target - [mean_arrival $sinks $corner]}]
    dict set start $corner [rise_arrival $root $corner]
  }
  proc worst_gap {} {
    upvar 1 gap gap start start root root
    set worst 0.0
    foreach corner {WC BC} {
      set error [expr {[dict get $gap $corner] - ([rise_arrival $root $corner] - [dict get $start $corner])}]
      if {abs($error) > abs($worst)} { set worst $error }
    }
    return $worst
  }

  set before [worst_gap]
  set error $before

  # A stretch whose registers come later than its partitions' is fed one stage further up its tap's
  # path (the tap's input, then the branch buffer's input), which the fold places at the same x,
  # until its registers come first; the chain below then delays them to the partitions' arrival.
  unset_dont_touch [get_cells $inst]
  set moves 0
  while {$error < 0 && $moves < 2} {
    set driver [[[[$local findITerm A] getNet] getFirstOutput] getInst]
    if {![regexp {^clock_(tap|branch)_} [$driver getName]]} break
    set upstream [[$driver findITerm A] getNet]
    [$local findITerm A] disconnect
    [$local findITerm A] connect $upstream
    estimate_parasitics -placement
    incr moves
    set error [worst_gap]
    utl::info FLW 87 [format "Stretch %d: local root fed from the input of %s, offset %.1f ps." \
      $column [$driver getName] $error]
  }

  set count 0
  while {$count < 12} {
    lassign [$local getLocation] x y
    insert_buffer -buffer_cell $chain_buffer -load_pins [get_pins $inst/A] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clock_delay_$column -net_name clknet_delay_$column
    estimate_parasitics -placement
    set next [worst_gap]
    if {abs($next) >= abs($error)} {
      # the buffer overshoots: its other sizes are tried before it is taken out again
      set added [get_cells [[[[[$local findITerm A] getNet] getFirstOutput] getInst] getName]]
      set best {}
      foreach size $chain_sizes {
        replace_cell $added $size
        estimate_parasitics -placement
        set trial [worst_gap]
        if {abs($trial) < abs($error)} {
          set best $size
          set error $trial
        }
      }
      if {$best eq {}} {
        undo_chain_buffer $local
      } else {
        replace_cell $added $best
        estimate_parasitics -placement
        incr count
      }
      break
    }
    set error $next
    incr count
  }

  # the last buffer of the chain takes the size that lands nearest at both corners
  if {$count} {
    set last [get_cells [[[[[$local findITerm A] getNet] getFirstOutput] getInst] getName]]
    set best [get_property $last ref_name]
    foreach size $chain_sizes {
      replace_cell $last $size
      estimate_parasitics -placement
      set trial [worst_gap]
      if {abs($trial) < abs($error)} {
        set best $size
        set error $trial
      }
    }
    replace_cell $last $best
    estimate_parasitics -placement
    set_dont_touch [get_cells clock_delay_$column*]
  }
  set_dont_touch [get_cells $inst]
  set corners {}
  foreach corner {WC BC} {
    lappend corners [format "%s %.1f" $corner \
      [expr {[dict get $gap $corner] - ([rise_arrival $root $corner] - [dict get $start $corner])}]]
  }
  utl::info FLW 82 [format "Stretch %d: %d registers, %d stages up, %d delay buffers, offset to the partitions %.1f ps before, %.1f ps after (%s)." \
    $column [llength $sinks] $moves $count $before [worst_gap] [join $corners ", "]]
}

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
