source flow/legalize.tcl
source flow/grt_repair.tcl

# ANTENNAS
# Long nets into the SRAMs carry the antenna gate area of the run-time LEF copies, and a margin
# of 30% leaves room for the detailed router's detours. The stock step has already repaired
# without a margin.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# TIMING
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
