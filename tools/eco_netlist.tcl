# The router's own netlist change: registers, blocks and ports take the signals of the target
# netlist, cells that still serve stay, and the rest go. The edit session opens first, so that
# follow_edits later places and routes only what changed.
follow_edits
set changed [update_netlist $::env(ECO_TARGET)]
utl::info FLW 150 "ECO netlist: $changed nets changed."
