export PRE_GLOBAL_ROUTE_TCL = flow/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = flow/post_global_route.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 10 -verbose
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# The stock repair at global route stopped twice in its own legalization of wire buffers
# (DPL-0036), and in r6, where it ran, antenna diodes took back 0.64 ns of the 2.0 ns that it
# gained. Timing is repaired after the tree and on the routed database instead.
export SKIP_INCREMENTAL_REPAIR = 1
