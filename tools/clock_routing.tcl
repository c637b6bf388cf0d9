# The trunk, its branches and the taps' nets all run on M4 and M5, so that every segment sees the
# same wire. Left to the global router, some went to M4 and others to M6, and the taps spread over
# 15 ps; a range of M6 and M7 was not kept on the straight segments, M4 and M5 is.
set trunk_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[regexp {^clknet_clock_(root|trunk_\d|branch_\w+_\d|tap_\d)$} [$net getName]]} { lappend trunk_nets [$net getName] }
}
if {[llength $trunk_nets] != 13} { utl::error FLW 95 "Expected 13 nets of the clock trunk, found [llength $trunk_nets]." }
set_net_routing -layers M4-M5 [get_nets $trunk_nets]

# Twice the width and spacing, so that a segment's delay depends little on the wires beside it: in
# the crowded stretch over the dispatcher, a segment of minimum rule was 6 ps slower than its twins.
create_ndr -name clock_trunk -width {M4:M5 *2} -spacing {M4:M5 *2}
foreach net $trunk_nets { assign_ndr -ndr clock_trunk -net $net }
