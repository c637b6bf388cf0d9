# the tree is bounded in skew, and repair follows it in a hook of its own
export PRE_CTS_TCL = $(LEVEL_DIR)/before_tree.tcl
export POST_CTS_TCL = $(LEVEL_DIR)/after_tree.tcl
export CTS_ARGS = -max_skew 30
export SKIP_CTS_REPAIR_TIMING = 1
export TREE_SDC_FILE = $(SDC_FILE)

# hold margin for the fast corner's extraction and the top's flat timing
export HOLD_SLACK_MARGIN = 10
