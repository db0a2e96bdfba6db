export PRE_CTS_TCL = flow/legalize.tcl
export POST_CTS_TCL = flow/post_cts.tcl

# The stock repair after the tree times the clocks before the SDC has seen them, so the hook
# reads the SDC again with the tree built and repairs there instead.
export SKIP_CTS_REPAIR_TIMING = 1
export TNR_SDC = $(FUNC_SDC)
export SETUP_SLACK_MARGIN = 0.2
export HOLD_SLACK_MARGIN = 0.05
