export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/chains.tcl
export PRE_IO_PLACEMENT_TCL = flow/pins.tcl
export POST_GLOBAL_PLACE_TCL = flow/port_buffers.tcl
export POST_RESIZE_TCL = flow/scan_enable.tcl
export PRE_DETAIL_PLACE_TCL = flow/legalize.tcl
export POST_DETAIL_PLACE_TCL = flow/connect.tcl
# The resizer's own pick for port buffers was the delay cell clkdlybuf4s15_1, which cost about
# 0.5 ns on every port path.
export BUFFER_PORTS_ARGS = -buffer_cell sky130_fd_sc_hd__buf_4
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
# The table registers and the four sigma lookups that read them form one dense cluster, where
# global routing overflowed after a placement without routability. The routability mode spreads
# that cluster, inflating cells by 40% of the cell area in total (run r5).
export GPL_ROUTABILITY_DRIVEN = 1
