# clock tree
# Timing repair after the tree runs in the post hook, once the constraints have been read
# again with port budgets taken from the built tree.
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# SLVT buffers keep the core tree under its 360 ps with room for routing, about 20 ps
# less than LVT ones. The skew limit (45 ps, in the tool options) keeps a reserve for
# routing under the 60 ps.
export CTS_ARGS               = $(FLOW_CTS_TOOL_ARGS) \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -root_buf BUFx24_ASAP7_75t_SL

# timing repair, in ps
# Sign-off reads hold up to 3 ps below the flow's routed timing, and hold must stay at
# least 8 ps positive at FF in every mode.
export SETUP_SLACK_MARGIN     = 0
export HOLD_SLACK_MARGIN      = 12
