foreach lib $::env(HANDOFF_LIBS) { read_liberty $lib }
read_db $::env(HANDOFF_DB)

# The parasitics come before the constraints, because the port budgets count from the registers'
# mean clock arrival, which the wires move. The extraction divides its hierarchy with | because a
# few flat instance names hold a slash, and the timer must use that divider while it reads, or it
# splits those names.
set spef [open $::env(HANDOFF_SPEF)]
while {[gets $spef line] >= 0 && ![regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {}
close $spef
sta::set_path_divider $divider
read_spef $::env(HANDOFF_SPEF)
sta::set_path_divider /

set ::clock_tree_built 1
source $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# The SDC keeps the kit's units (ps and fF) and says so, because write_sdc names none and a
# session whose first library is in ns would read every value a thousand times too large.
set out $::env(HANDOFF_OUT)
write_sdc -no_timestamp -digits 6 $out.body
set body [open $out.body]
set text [read $body]
close $body
file delete $out.body
set sdc [open $out w]
puts $sdc "set_units -time ps -capacitance fF"
puts -nonewline $sdc $text
close $sdc
