# The stock stage sets the dont-use list only after this hook, and the repair below must not pick
# one of those cells.
set_dont_use $::env(DONT_USE_CELLS)

source flow/legalize.tcl
source flow/sram_drivers.tcl
source flow/clock_gates.tcl
global_connect

# Repair at the slow corner before the tree, after the new drivers and gates. The gate copies hang
# on the test-enable and scan-enable nets, which the SDC holds constant in func, so repair_design
# would leave them alone: in r9n their SCE pins had up to 5.5 ns of slew at the slow corner (2,784
# of the 5,315 slew misses, most of the rest on diodes of the same nets). The case analysis is
# lifted for this repair, as after placement (flow/scan_enable.tcl).
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design_helper
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
