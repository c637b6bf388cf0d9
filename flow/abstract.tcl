# One corner a session (CORNER), because with several loaded the fast view takes the slow
# clock-to-output. The SDC is a copy without set_driving_cell, which the timing model would count
# into every arc.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ABSTRACT_ODB)
set ::clock_tree_built 1
read_sdc $::env(ABSTRACT_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

set out $::env(ABSTRACT_DIR)
file mkdir $out
set_clock_latency -source 0 [all_clocks]
write_timing_model $out/$::env(DESIGN_NAME)_$::env(CORNER).lib

# The registers' mean clock arrival from the clock port, which the top's tree adds to the arrival
# at each instance's clock pin so that the partitions' registers and its own share one mean.
set insertion [mean_clock_arrival clk]
if {$insertion <= 0} { utl::error FLW 72 "No mean clock arrival at the registers." }
set handle [open $out/$::env(DESIGN_NAME)_insertion_$::env(CORNER).tcl w]
puts $handle "set partition_insertion($::env(CORNER)) [format %.2f $insertion]"
close $handle
utl::info FLW 73 "Mean register clock arrival at $::env(CORNER): [format %.1f $insertion] ps."

# the abstract comes with the slow corner's session
if {$::env(CORNER) eq "WC"} {
  # The encoder's buses cross the partition in its M6 corridors, so the abstract blocks M6 only
  # between them. The cover that write_abstract_lef puts on M6 is cut into those bands.
  source [file join [file dirname [info script]] corridors.tcl]
  set lef $out/$::env(DESIGN_NAME).lef
  write_abstract_lef -bloat_occupied_layers $lef

  set die [[ord::get_db_block] getDieArea]
  set width [ord::dbu_to_microns [$die dx]]
  set height [ord::dbu_to_microns [$die dy]]
  set bands {}
  set bottom 0.0
  foreach corridor [m6_corridors 0 $height] {
    lassign $corridor low high
    lappend bands [format "     RECT  0 %.4f %.4f %.4f ;" $bottom $width $low]
    set bottom $high
  }
  lappend bands [format "     RECT  0 %.4f %.4f %.4f ;" $bottom $width $height]

  set in [open $lef]
  set lines [split [read $in] \n]
  close $in
  set kept {}
  set obstruction 0
  set layer ""
  set cut 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} { set obstruction 1 }
    if {$obstruction && [regexp {^\s*END\s*$} $line]} { set obstruction 0 }
    if {$obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      lappend kept $line
      if {$layer eq "M6"} { lappend kept {*}$bands }
      continue
    }
    if {$obstruction && $layer eq "M6" && [regexp {^\s*RECT\s} $line]} {
      incr cut
      continue
    }
    lappend kept $line
  }
  if {$cut != 1} {
    utl::error FLW 70 "Expected one M6 cover in the abstract, found $cut."
  }
  set handle [open $lef w]
  puts -nonewline $handle [join $kept \n]
  close $handle
  utl::info FLW 71 "M6 left free in [llength [m6_corridors 0 $height]] corridors of the abstract."
}
