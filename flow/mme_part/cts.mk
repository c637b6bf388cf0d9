# the tree is bounded in skew, and repair follows it in a hook of its own
export PRE_CTS_TCL = $(LEVEL_DIR)/before_tree.tcl
export POST_CTS_TCL = $(LEVEL_DIR)/after_tree.tcl
# LVT buffers, so that the tree is shallower and its late and early arrivals lie closer under the
# 5% derates. Leaves aim at 55 ps, which the registers' clock pin power does not feel.
export CTS_ARGS = -max_skew 30 -buf_list {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
  -root_buf BUFx24_ASAP7_75t_L -max_slew 55
export SKIP_CTS_REPAIR_TIMING = 1
export TREE_SDC_FILE = $(SDC_FILE)

# hold margin for the fast corner's extraction and the top's flat timing
export HOLD_SLACK_MARGIN = 10
