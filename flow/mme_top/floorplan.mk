# outline from the partition, pins at the ends of the spine, scan flops, partitions, taps and grid
export PRE_FLOORPLAN_TCL = $(LEVEL_DIR)/outline.tcl
# pins are placed as the footprint, which keeps the stock pin placer off them
export FOOTPRINT_TCL = $(LEVEL_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/partitions.tcl
# the row halo clears the channels between partitions, so top logic stays in the spine
export MACRO_ROWS_HALO_X = 10.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
