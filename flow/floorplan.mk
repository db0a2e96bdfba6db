export PRE_FLOORPLAN_TCL = flow/die.tcl
export POST_FLOORPLAN_TCL = flow/scan.tcl
export MACRO_PLACEMENT_TCL = flow/macros.tcl
export TAPCELL_TCL = flow/tapcell.tcl
export PDN_TCL = flow/pdn.tcl

# OUTLINE
export TNR_UTILIZATION = 46
export TNR_CORE_MARGIN = 20
export TNR_MACRO_GAP = 60
export TNR_ROW_WEST_BANKS = 2
export TNR_MACRO_HALO = 2
