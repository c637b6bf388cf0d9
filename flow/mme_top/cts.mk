# both corners in every step: setup at the slow one, hold at the fast one, with the partition's
# view of each
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PARTITION)/mme_part_WC.lib
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PARTITION)/mme_part_BC.lib

# the clk distribution is built before the tree, and repair follows the tree in a hook of its own
export PRE_CTS_TCL = $(LEVEL_DIR)/before_tree.tcl
export POST_CTS_TCL = $(LEVEL_DIR)/after_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TREE_SDC_FILE = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 10
# the partition's mean register clock arrival from its clock port at each corner, which the local
# trees match
export PARTITION_VIEWS_DIR = $(PARTITION)
