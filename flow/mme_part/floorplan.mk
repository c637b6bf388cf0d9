# outline from the netlist, pins, scan flops, banks, taps and grid
export PRE_FLOORPLAN_TCL = $(LEVEL_DIR)/outline.tcl
# pins are placed as the footprint, which keeps the stock pin placer off them
export FOOTPRINT_TCL = $(LEVEL_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
# Rows stop 2 um short of the banks' sides, where some 140 pins a bank leave on M4. With 0.5 um the
# global route overflowed by a track along those edges.
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export POST_PDN_TCL = $(LEVEL_DIR)/supply_pins.tcl
