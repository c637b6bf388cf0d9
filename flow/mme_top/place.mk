# scan chains are stitched after a first placement, and setup is repaired on the legal placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LEVEL_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(ROOT)/flow/repair_placed.tcl
export PLACE_DENSITY = 0.60
