source $::env(SCRIPTS_DIR)/load.tcl
# The database is loaded without constraints, and the SDC is read once the extracted parasitics
# are in (below). The port budgets count from the register nearest the mean clock arrival, which
# the SDC chooses when it is read: the global-route stage's SDC carries the register chosen there,
# and in the r10f ECO trial that register's early arrival was 0.129 ns later than that of the
# register sign-off chose on the routed layout, so the repair left scan_in[6] into
# u_core_reset/stage2_q at +0.01 ns of hold where sign-off read -0.123 ns. OpenSTA cannot replace
# an input delay that has a reference pin, so the SDC is read once, after the SPEF.
set empty_sdc 5_4_eco_empty.sdc
close [open $::env(RESULTS_DIR)/$empty_sdc w]
load_design 5_3_fillcell.odb $empty_sdc
# The stock stages set the platform's dont-use list themselves; without it the hold repair here
# picked sky130_fd_sc_hd__probe_p_8, whose output lies above met4, and the global router stopped
# on it (GRT-0029, r10 ECO trial).
set_dont_use $::env(DONT_USE_CELLS)
source flow/legalize.tcl
set block [ord::get_db_block]

# PARASITICS
# The estimator's source is set to placement before the extracted SPEF is read: nets that the
# repairs below change are then estimated from placement, and every other net keeps its extracted
# parasitics. Without a source the resizer timed each changed net without wires (EST-0027, "using
# wire load models"): the r10 ECO trial started repair_timing at -1.272 ns against -3.633 ns
# extracted, and its result did not hold once routed.
estimate_parasitics -placement
foreach corner {slow typ fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_3_fillcell_$corner.spef
}
set ::clock_tree_built 1
source $::env(TNR_SDC)
set_propagated_clock [all_clocks]
foreach key [lsort [array names ::clock_arrival::chosen]] {
  puts "ECO: port budgets count from $key"
}

# Signal nets named in a detailed router's violation report.
proc tnr_drc_nets {report} {
  set block [ord::get_db_block]
  set nets {}
  set f [open $report]
  while {[gets $f line] >= 0} {
    if {![regexp {^\s*srcs:} $line]} continue
    # Names keep the report's escapes, as the database does.
    foreach item [regexp -all -inline {\S+} $line] {
      if {![string match net:* $item]} continue
      set name [string range $item 4 end]
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set nets $name $net
    }
  }
  close $f
  return $nets
}

# TIMING
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
# Shift hold (see the repair below).
proc tnr_shift_hold_timing {on} {
  if {$on} {
    set_case_analysis 1 [get_ports {scan_en test_mode}]
    unset_path_exceptions -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
    unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
  } else {
    set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
    set_case_analysis 0 [get_ports {scan_en test_mode}]
  }
}
tnr_shift_hold_timing 1
set shift_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
tnr_shift_hold_timing 0
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
# The routing stage leaves antennas and the last few router violations to this stage (flow/route.mk).
set antenna_nets [check_antennas]
set drc_nets [tnr_drc_nets $::env(REPORTS_DIR)/5_route_drc.rpt]
puts [format "ECO before: setup %.3f ns, hold %.3f ns, shift hold %.3f ns, %d slew and %d capacitance misses, %d antenna nets, %d nets in router violations" \
  $setup $hold $shift_hold $slew_misses $cap_misses $antenna_nets [dict size $drc_nets]]
if {$setup >= 0 && $hold >= 0 && $shift_hold >= 0 && $slew_misses == 0 && $cap_misses == 0 && $antenna_nets == 0 && [dict size $drc_nets] == 0} {
  puts "ECO: nothing to repair"
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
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
# Port registers that routing left early get delay cells first, so that the repairs below see the
# clocks that sign-off will see (flow/port_clock_eco.tcl).
source flow/port_clock_eco.tcl
tnr_port_clock_eco
# The test-enable and scan-enable nets are repaired with their case analysis lifted (see
# flow/pre_cts.tcl).
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design_helper
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing_helper
source flow/hold_leftovers.tcl
tnr_hold_leftovers func
# Shift hold. In the shift mode (constraints/tnr_shift.sdc) both clocks come from one tester
# source, so the paths between apb_pclk and clk have hold checks, which the func SDC makes false.
# Holding scan_en and test_mode high alone left them untimed here: on the r10 database the session
# read -0.157 ns, and -0.748 ns with the two exceptions taken off, which is sign-off's shift hold of
# r10 (the APB transfer registers into the register file's shadow words). The exceptions are
# taken off for this repair and set again after it.
tnr_shift_hold_timing 1
puts [format "ECO shift hold before repair: %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
puts [format "ECO shift hold after repair: %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
tnr_hold_leftovers shift 0
tnr_shift_hold_timing 0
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

# The nets of the routing stage's last violations get a new route too.
foreach name [dict keys $drc_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} { dict set touched $name $net }
}
# Nets whose pin stopped the router in an earlier run of this stage (see ROUTING below).
set access_file $::env(RESULTS_DIR)/5_4_eco_access.txt
set access_nets {}
if {[file exists $access_file]} {
  set f [open $access_file]
  foreach name [split [string trim [read $f]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "ECO: no net $name, listed in 5_4_eco_access.txt" }
    dict set access_nets $name $net
    dict set touched $name $net
  }
  close $f
  puts "ECO: nets rerouted after DRT-1231 in an earlier run: [dict keys $access_nets]"
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "ECO: [dict size $touched] nets rerouted"

# The detailed router stood at one met4 short from its 27th to its 53rd iteration in the r9 ECO
# (and at a few in r8), at minutes an iteration. It therefore runs a bounded number of iterations,
# and the signal nets of each violation left then lose their wires and get a new global route and
# detailed route, up to three times. Violations that remain after that stay in the report, and
# sign-off's routing check reads them.
#
# ROUTING
# The router can also stop here in its first iteration with DRT-1231 on a pin that nothing here
# touched: r18's ECO stopped on u_output/pix_out_data[17]$_DFF_PN0_/RESET_B, the pin of r16's last
# ECO step, whose cause lies in the router (review R41, runs/d1_access_point.rst). As in the last
# ECO step, the net of each such pin goes to 5_4_eco_access.txt, the stage stops with the file
# 5_4_eco.retry, and the Makefile runs it again from the start with those nets rerouted. A net
# that stops the router twice stops the flow.
proc tnr_detailed_route {iterations} {
  set block [ord::get_db_block]
  set log $::env(REPORTS_DIR)/5_4_eco_drt_session.log
  set failed [catch {
    tee -file $log [list detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt \
      -droute_end_iter $iterations -verbose 1]
  } message]
  if {!$failed} return
  set f [open $log]
  set text [read $f]
  close $f
  set pins [lmap {all pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {set pin}]
  if {[llength $pins] == 0} { error "ECO: detailed route stopped: $message" }
  set f [open $::access_file a]
  foreach pin $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} { error "ECO: DRT-1231 names $pin, which is no instance pin" }
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "ECO: DRT-1231 names $pin, which has no net" }
    set name [$net getName]
    if {[dict exists $::access_nets $name]} { error "ECO: $pin stopped the router again after its net $name was rerouted" }
    puts "ECO: the router stopped on $pin (DRT-1231); its net $name gets a new route in the next run"
    puts $f $name
  }
  close $f
  close [open $::env(RESULTS_DIR)/5_4_eco.retry w]
  exit 1
}
proc tnr_reroute_violations {} {
  for {set round 1} {$round <= 3} {incr round} {
    set nets [tnr_drc_nets $::env(REPORTS_DIR)/5_eco_drc.rpt]
    if {[dict size $nets] == 0} return
    puts "ECO: reroute round $round, [dict size $nets] nets in violations: [lrange [dict keys $nets] 0 9]"
    global_route -start_incremental
    foreach net [dict values $nets] {
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    tnr_detailed_route 16
  }
}
tnr_detailed_route 24
tnr_reroute_violations

# ANTENNAS
# Rerouted long nets can break the antenna rule again, and so can the nets that a round's diodes
# make the router take again: in the r10 ECO trial one round of 81 diodes left 11 nets over the
# rule at sign-off. Rounds of diodes (diodes only, no jumpers, so that the count of cells tells)
# with a 10% margin and a detailed route follow until a round adds none, at most three, since
# each costs the router's first passes over the whole block.
proc tnr_instance_count {} { llength [[ord::get_db_block] getInsts] }
for {set round 1} {$round <= 3} {incr round} {
  set instances [tnr_instance_count]
  repair_antennas -diode_only -ratio_margin 10
  set diodes [expr {[tnr_instance_count] - $instances}]
  puts "ECO: antenna round $round, $diodes diodes added"
  if {$diodes == 0} break
  tnr_detailed_route 24
  tnr_reroute_violations
}
check_antennas

# FILL
# The tie cells' padding applies to legalization only, and fill may abut them as in the flow's own
# fill step.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# RESULT
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
