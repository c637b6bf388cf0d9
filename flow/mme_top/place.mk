# scan chains are stitched after a first placement, and setup is repaired on the legal placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LEVEL_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(LEVEL_DIR)/repair_placed.tcl
export PLACE_DENSITY = 0.60

# the partition's placed layout gives its flop count, and so the length of the joined chains
export PARTITION_DEF ?= $(ROOT)/build/mme_part/orfs/results/asap7/mme_part/base/3_place.def
