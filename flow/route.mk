export PRE_GLOBAL_ROUTE_TCL = flow/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = flow/post_global_route.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 10 -verbose
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
