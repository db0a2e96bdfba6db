export PRE_GLOBAL_ROUTE_TCL = flow/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = flow/post_global_route.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 10 -verbose

# Repair after global routing runs in the hook, on timing only, because the stock repair_design
# there reroutes every net it touches and did not finish in 70 minutes at this size.
export SKIP_INCREMENTAL_REPAIR = 1
export TNR_SDC = $(FUNC_SDC)
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
