export PRE_GLOBAL_ROUTE_TCL = flow/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = flow/post_global_route.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 10 -verbose
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# The stock repair at global route stopped twice in its own legalization of wire buffers
# (DPL-0036, wire buffers over the SRAMs). flow/grt_repair.tcl runs the same repairs in the
# post-route hook instead, and moves such cells off the SRAMs before legalizing.
export SKIP_INCREMENTAL_REPAIR = 1
# The stock antenna round after global route left the router and the parasitics estimator out of
# step, so that repair_design in the hook stopped with EST-0104. The hook repairs antennas itself,
# after its timing repair.
export SKIP_ANTENNA_REPAIR = 1
