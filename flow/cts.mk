export PRE_CTS_TCL = flow/pre_cts.tcl
export POST_CTS_TCL = flow/post_cts.tcl

# The stock repair after the tree times the clocks before the SDC has seen them, so the hook
# reads the SDC again with the tree built and repairs there instead.
export SKIP_CTS_REPAIR_TIMING = 1
export TNR_SDC = $(FUNC_SDC)

# Largest half-perimeter of the flops behind one clock gate or one leaf buffer. With 250 um the
# clock-pin slew stayed under 0.19 ns at the slow corner (trial f1).
export TNR_GATE_SPAN = 250
export SETUP_SLACK_MARGIN = 0.2
export HOLD_SLACK_MARGIN = 0.05

# A clk port register further than this from the mean clk arrival at the slow corner, on placement
# parasitics, is moved towards it after the tree (flow/clock_ports.tcl). Sign-off allows 0.5 ns at
# every corner; the rest is left for routing.
export TNR_PORT_CLOCK_TOL = 0.25
# Slowest clock-pin slew at the slow corner that a port-register move may leave (trial f1: 0.19 ns
# at ss held every pin under 150 ps at tt once routed).
export TNR_PORT_CLOCK_SLEW = 0.19
