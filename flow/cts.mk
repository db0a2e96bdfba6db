export PRE_CTS_TCL = flow/pre_cts.tcl
export POST_CTS_TCL = flow/post_cts.tcl

# The stock repair after the tree times the clocks before the SDC has seen them, so the hook
# reads the SDC again with the tree built and repairs there instead.
export SKIP_CTS_REPAIR_TIMING = 1
export TNR_SDC = $(FUNC_SDC)

# Largest half-perimeter of the flops behind one leaf buffer. With 250 um the clock-pin slew
# stayed under 0.19 ns at the slow corner (trial f1).
export TNR_GATE_SPAN = 250
# Register-file and APB bridge gates are not split (flow/clock_gates.tcl). Every other gate copy
# drives its flops directly, at most TNR_GATE_FLOPS of them within TNR_GATE_LEAF_SPAN um.
export TNR_GATE_WHOLE = u_regfile/* u_apb_bridge/*
TNR_GATE_LEAF_SPAN ?= 100
TNR_GATE_FLOPS ?= 8
export TNR_GATE_LEAF_SPAN TNR_GATE_FLOPS
# The buffers below a whole gate drive at most TNR_STATIC_FLOPS flops within TNR_STATIC_SPAN um.
TNR_STATIC_SPAN ?= 250
TNR_STATIC_FLOPS ?= 16
export TNR_STATIC_SPAN TNR_STATIC_FLOPS
# Slowest clock-pin slew at the slow corner on placement parasitics that a leaf gate and a leaf
# buffer below a whole gate may give (flow/clock_sizes.tcl). At 0.19 ns for both, r18's routed
# layout before its ECO had 2 register clock pins at 151.2 ps at tt_025C_1v80 and 16 from 140 to
# 150 ps, all below whole gates, whose leaf nets span up to 250 um, and the leaf gates reached
# 140 ps; the bounds leave room for that growth.
TNR_GATE_SLEW ?= 0.18
TNR_STATIC_SLEW ?= 0.16
export TNR_GATE_SLEW TNR_STATIC_SLEW

# TREE BUILDER
# The stock settings took clkbuf_16 for every buffer and at least two levels below every gate
# copy, however few its flops (r16: 5,062 clkbuf_16 for 7,447 flops). The tree builder now builds
# the free-running trees alone (flow/clock_gates.tcl), from three buffer sizes. Its latency
# balancing still puts a chain of delay buffers ahead of the ungated branch, whatever
# -delay_buffer_derate says (trials t15 and t16), and flow/clock_ungated.tcl shortens it.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -root_buf sky130_fd_sc_hd__clkbuf_16

export SETUP_SLACK_MARGIN = 0.2
export HOLD_SLACK_MARGIN = 0.05

# A clk port register further than this from the mean clk arrival at the slow corner, on placement
# parasitics, is moved towards it after the tree (flow/clock_ports.tcl). Sign-off allows 0.5 ns at
# every corner; the rest is left for routing.
export TNR_PORT_CLOCK_TOL = 0.25
# Slowest clock-pin slew at the slow corner that a port-register move may leave (trial f1: 0.19 ns
# at ss held every pin under 150 ps at tt once routed).
export TNR_PORT_CLOCK_SLEW = 0.19
