# duc_band settings from the clock tree on

# Clock tree
# Timing repair waits for the tree hook, which reads the SDC again so that
# the port budgets count from the built tree's mean arrival.
export PRE_CTS_TCL            = $(BAND_FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(BAND_FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 10
