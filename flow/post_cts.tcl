source flow/clock_split.tcl
source flow/clock_root.tcl
source flow/clock_strays.tcl

# CLOCK STRUCTURE
# The port budgets follow the tree, so the SDC is read again with propagated clocks.
set ::clock_tree_built 1
source $::env(TNR_SDC)
source flow/clock_sizes.tcl
source flow/clock_leaves.tcl
source flow/clock_ports.tcl
source flow/clock_apb.tcl
global_connect
detailed_placement

# FUNCTIONAL REPAIR
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
repair_design_helper
repair_timing_helper
detailed_placement

# SHIFT HOLD
# Functional mode holds scan_en low, which disables every scan input. The scan inputs get their
# hold repair with scan_en and test_mode held high instead, and only hold is repaired because
# the shift clock has three times the period.
set_case_analysis 1 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
report_worst_slack -min
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
set_case_analysis 0 [get_ports {scan_en test_mode}]

# LEAF SIZES AFTER REPAIR
# The repairs and legalization above can leave a leaf driver over its slew bound.
source flow/clock_sizes.tcl
detailed_placement

# RESULT
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
