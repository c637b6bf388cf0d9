# both corners in every step: setup at the slow one, hold at the fast one, with the partition's
# view of each
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PARTITION)/mme_part_WC.lib
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PARTITION)/mme_part_BC.lib

# repair follows the tree in a hook of its own
export POST_CTS_TCL = $(LEVEL_DIR)/after_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TREE_SDC_FILE = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 10
# the partition's mean register clock arrival from its clock port, which the repair hook matches
export PARTITION_INSERTION = $(PARTITION)/mme_part_insertion_WC.tcl
