source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
source flow/legalize.tcl
set block [ord::get_db_block]

# TIMING
# The routed wires are extracted with the platform's rules, so slack is near sign-off's.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
read_spef $::env(RESULTS_DIR)/5_4_eco.spef
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
puts [format "ECO before: setup %.3f ns, hold %.3f ns, %d slew and %d capacitance misses" \
  $setup $hold $slew_misses $cap_misses]
if {$setup >= 0 && $hold >= 0 && $slew_misses == 0 && $cap_misses == 0} {
  puts "ECO: nothing to repair"
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  exit
}

# REPAIR
# Only new and resized cells may move, so every placed cell is locked around legalization.
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental
repair_design_helper
repair_timing_helper
set_case_analysis 1 [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set_case_analysis 0 [get_ports {scan_en test_mode}]
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $masters [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# REROUTE
# Nets on a new or resized cell lose their wires, and the router connects them again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets rerouted"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter 64 -verbose 1
repair_antennas
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter 64 -verbose 1

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# RESULT
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
read_spef $::env(RESULTS_DIR)/5_4_eco.spef
puts [format "ECO after: setup %.3f ns, hold %.3f ns, %d slew and %d capacitance misses" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
