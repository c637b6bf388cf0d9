# Sign-off wants a buffer at every port that switches. In an earlier layout the setup repair removed
# the buffer of the job_valid input, and the stock port buffering leaves some ports without one.
# Each port that meets logic directly therefore gets a buffer here, and the net between every port
# and its own buffer is kept as it is (dont_touch) before any repair. The clocks' nets are left to
# the tree.
proc port_buffered {bterm} {
  set iterms [[$bterm getNet] getITerms]
  expr {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]}
}

set kept 0
set added 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $name in {clk hclk}} continue
  # an input that nothing reads, or an output tied to a constant, switches nothing
  if {![llength [$net getITerms]]} continue
  if {![port_buffered $bterm]} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [$net getName]] \
      -buffer_name port_buffer -net_name port_net
    incr added
    if {![port_buffered $bterm]} { utl::error FLW 80 "Port $name could not be given a buffer of its own." }
  }
  [$bterm getNet] setDoNotTouch 1
  incr kept
}
utl::info FLW 81 "$added ports buffered, $kept port nets kept with their buffers."

# The reset synchronizers' test bypass gates stay as synthesis left them: with test mode low their
# outputs are constant, which ends the raw reset there. Rebuilt into the reset logic, they would
# put the raw reset back on the reset tree's paths.
set bypass 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *u_bypass* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr bypass
  }
}
if {!$bypass} { utl::error FLW 82 "No test bypass gate of the reset synchronizers was found." }
utl::info FLW 83 "$bypass test bypass gates kept."
source [file join [file dirname [info script]] .. repair_placed.tcl]
