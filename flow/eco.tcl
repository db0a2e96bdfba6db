source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
source flow/legalize.tcl
set block [ord::get_db_block]

# PARASITICS
foreach corner {slow typ fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_3_fillcell_$corner.spef
}

# TIMING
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
# Cells that keep their master stay where they are, so only new and resized cells move.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc tnr_terminals {net} {
  set names [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]
  lappend names {*}[lmap bterm [$net getBTerms] {$bterm getName}]
  return [lsort $names]
}
set terminals {}
foreach net [$block getNets] {
  dict set terminals [$net getName] [tnr_terminals $net]
}
remove_fillers
global_route -start_incremental
# The test-enable and scan-enable nets are repaired with their case analysis lifted (see
# flow/pre_cts.tcl).
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design_helper
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing_helper
set_case_analysis 1 [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set_case_analysis 0 [get_ports {scan_en test_mode}]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# REROUTE
# A net loses its wires when it is new, when its terminals changed (buffers removed, pins swapped),
# or when it reaches a cell that is new, resized or moved. The router connects them again.
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $terminals $name] || [dict get $terminals $name] ne [tnr_terminals $net]} {
    dict set touched $name $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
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
global_route -end_incremental
puts "ECO: [dict size $touched] nets rerouted"
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter 64 -verbose 1

# ANTENNAS
# Rerouted long nets can break the antenna rule again. A second detailed route runs only when the
# repair added diodes (diodes only, no jumpers, so that the count of cells tells), since each one
# costs the router's first passes over the whole block.
proc tnr_instance_count {} { llength [[ord::get_db_block] getInsts] }
set instances [tnr_instance_count]
repair_antennas -diode_only
set diodes [expr {[tnr_instance_count] - $instances}]
puts "ECO: $diodes antenna diodes added"
if {$diodes > 0} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter 64 -verbose 1
}

# FILL
# The tie cells' padding applies to legalization only, and fill may abut them as in the flow's own
# fill step.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# RESULT
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
