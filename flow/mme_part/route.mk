# power recovery and timing repair on the routed database, a hook of the router's own commands
export POST_DETAIL_ROUTE_TCL = $(ROOT)/tools/recover_part.tcl
