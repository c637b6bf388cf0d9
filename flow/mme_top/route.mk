# the clock trunk on the two upper signal layers, a hook of the router's own commands
export PRE_GLOBAL_ROUTE_TCL = $(ROOT)/tools/clock_routing.tcl
# timing repair on the routed database, a hook of the router's own commands
export POST_DETAIL_ROUTE_TCL = $(ROOT)/tools/eco_routed.tcl

# the router's own drop analysis stops on M8 and M9, which have no resistance in the platform, so
# the drop is left to sign-off
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =

# the routed partition's layout, merged into the top's GDS
export ADDITIONAL_GDS = $(ROOT)/build/mme_part/final/mme_part.gds
