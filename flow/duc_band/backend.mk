# duc_band settings from the clock tree on

# Clock tree
# Timing repair waits for the tree hook, which reads the SDC again so that
# the port budgets count from the built tree's mean arrival.
export PRE_CTS_TCL            = $(BAND_FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(BAND_FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Timing repair
# Hold inside the partition reads 4 to 6 ps worse in flat timing at the top
# than alone. A first run repaired to 10 ps and read 8.5 ps at the fast
# corner after global routing, so hold is repaired to 15 ps beyond the 8 ps
# uncertainty.
export HOLD_SLACK_MARGIN      = 15
