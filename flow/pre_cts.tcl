source flow/legalize.tcl
source flow/sram_drivers.tcl
source flow/clock_gates.tcl
global_connect

# Repair at the slow corner before the tree, after the new drivers and gates.
estimate_parasitics -placement
repair_design_helper
detailed_placement
