# PARASITICS
# The routed wires of the database are extracted with the kit's rules for each corner, maximum RC
# for the slow corner, nominal RC for the typical one and minimum RC for the fast one, as sign-off does. Extraction changes the
# router's patches in the session's database, so it runs on its own and writes SPEF only.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TNR_ECO_DB) 5_1_grt.sdc
foreach corner {slow typ fast} rules {max nom min} {
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
  write_spef $::env(RESULTS_DIR)/[file rootname $::env(TNR_ECO_DB)]_$corner.spef
}
