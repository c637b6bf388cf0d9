# the top's port endpoints on the final database, read as the routed repair reads it, with sign-off's
# SPEF files, or with the sign-off aim; settings come in the GAP_* variables (runs/trees_gap_1_1.rst)
set corners $::env(GAP_CORNERS)
set views {WC SS BC FF}

define_corners {*}$corners
foreach corner $corners {
  set pvt [dict get $views $corner]
  foreach family {AO INVBUF OA SIMPLE} {
    foreach vt {RVT LVT SLVT} {
      read_liberty -corner $corner [glob $::env(GAP_LIBS)/asap7sc7p5t_${family}_${vt}_${pvt}_nldm_{211120,220122}.lib.gz]
    }
  }
  foreach vt {RVT LVT SLVT} {
    read_liberty -corner $corner $::env(GAP_LIBS)/asap7sc7p5t_SEQ_${vt}_${pvt}_nldm_220123.lib
  }
  read_liberty -corner $corner $::env(GAP_PART)/mme_part_$corner.lib
}
read_db $::env(GAP_ODB)

# parasitics
if {$::env(GAP_SPEF) eq ""} {
  # The flow sources the kit's RC settings ahead of the routed repair, and with them its via
  # resistances. GAP_SETRC=0 leaves the cut resistances that the database holds.
  if {$::env(GAP_SETRC)} { source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl }
  foreach layer {V1 V4 V6 V8} { puts "cut $layer [[[ord::get_db_tech] findLayer $layer] getResistance] ohm" }
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules {*}$::env(GAP_EXTRACT)
  if {$::env(GAP_WRITE) ne ""} { write_spef $::env(GAP_WRITE) }
} else {
  foreach corner $corners {
    read_spef -corner $corner $::env(GAP_SPEF)/[dict get $views $corner].spef
  }
  report_parasitic_annotation
}

# parasitics of some nets from another extraction, such as the clock nets alone
if {[info exists ::env(GAP_OVERLAY)] && $::env(GAP_OVERLAY) ne ""} {
  foreach corner $corners {
    read_spef -corner $corner $::env(GAP_OVERLAY)/[dict get $views $corner].spef
  }
}

set ::clock_tree_built 1
read_sdc $::env(GAP_SDC)
set_propagated_clock [all_clocks]
if {$::env(GAP_AIM) ne ""} { set_signoff_aim {*}$::env(GAP_AIM) }
report_worst_slack -max
report_worst_slack -min

foreach clock {clk hclk} {
  set reference [lindex [at_mean_arrival $clock] end]
  puts "reference $clock [get_full_name $reference]"
}

# endpoint groups
set groups [dict create \
  fill [list -from [get_ports fill_*]] \
  job [list -from [get_ports job_*]] \
  res [list -to [get_ports res_*]]]
set ps 1e12
set unit 1.0
set table [open $::env(GAP_OUT) w]
puts $table [join {group corner check endpoint slack capture_clock launch_clock crpr} \t]
dict for {group selection} $groups {
  foreach corner $corners {
    foreach side {min max} {
      set ends [find_timing_paths {*}$selection -path_delay $side -corner $corner \
        -group_path_count 100000 -endpoint_path_count 1]
      set worst ""
      foreach end $ends {
        set endpoint [get_full_name [get_property $end endpoint]]
        set row [list $group $corner $side $endpoint \
          [format %.2f [expr {[$end slack] * $ps}]] \
          [format %.2f [expr {[$end target_clk_delay] * $ps}]] \
          [format %.2f [expr {[get_property [lindex [get_property $end points] 0] arrival] * $unit}]] \
          [format %.2f [expr {[$end check_crpr] * $ps}]]]
        puts $table [join $row \t]
        if {$worst eq "" || [lindex $row 4] < [lindex $worst 4]} { set worst $row }
      }
      if {$worst ne ""} {
        puts "worst [format {%-5s %-3s %-4s %8s ps  capture clock %7s  launch clock %7s  crpr %5s  %s} \
          $group $corner $side {*}[lrange $worst 4 end] [lindex $worst 3]] ([llength $ends] endpoints)"
      }
    }
  }
}
close $table

# one endpoint in full, clock paths expanded
if {[info exists ::env(GAP_PATH)] && $::env(GAP_PATH) ne ""} {
  foreach corner $corners {
    report_checks -path_delay min -corner $corner -to $::env(GAP_PATH) -format full_clock_expanded -fields {cap slew} -digits 2
  }
}
