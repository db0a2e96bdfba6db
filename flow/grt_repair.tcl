# REPAIR ON GLOBAL-ROUTE PARASITICS
# In r8 the global router took 49 single-load nets of the sigma lookups, the register file and the
# line delay round the congested east end of the free area (x = 1,600 to 2,000 um), on met1 and
# met2, at up to ten times their half-perimeter: the worst, 229 um apart, got 2,284 um of guides
# and 0.40 pF. Placement repair cannot see such detours, so setup fell from +0.04 ns after the
# tree to -4.04 ns at global route and -6.38 ns once routed, and the ECO then had to buffer and
# reroute 868 nets, which the detailed router took 53 iterations to close. Here the same repairs
# run on the global route's own parasitics, before detailed routing, so the ECO starts close.

proc tnr_grt_report {label} {
  estimate_parasitics -global_routing
  puts [format "GRT repair %s: setup %.3f ns, hold %.3f ns, TNS %.1f ns, %d slew and %d capacitance misses" \
    $label [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# A wire buffer that repair puts along a net over an SRAM lies inside the macro, further from any
# row than the legalizer searches (DPL-0036 on five wire buffers in trial f2). Each such cell
# moves first to the nearest side of the macro that faces core rows.
proc tnr_clear_macros {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set halo [expr {round(3 * $dbu)}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set b [$inst getBBox]
    lappend boxes [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} continue
    set b [$inst getBBox]
    set x [$b xMin]
    set y [$b yMin]
    set w [$master getWidth]
    set h [$master getHeight]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x + $w <= $x0 || $x >= $x1 || $y + $h <= $y0 || $y >= $y1} continue
      # Candidate spots just outside each side, kept inside the core.
      set best {}
      foreach {cx cy} [list [expr {$x0 - $halo - $w}] $y [expr {$x1 + $halo}] $y \
                             $x [expr {$y0 - $halo - $h}] $x [expr {$y1 + $halo}]] {
        if {$cx < [$core xMin] || $cx + $w > [$core xMax] || $cy < [$core yMin] || $cy + $h > [$core yMax]} continue
        set d [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $d < [lindex $best 0]} { set best [list $d $cx $cy] }
      }
      if {$best ne ""} {
        $inst setLocation [lindex $best 1] [lindex $best 2]
        incr moved
      }
      break
    }
  }
  puts "GRT repair: $moved cells moved off the SRAMs before legalization"
}

tnr_grt_report before

# While the estimator's source is the global route, the resizer routes and legalizes each buffer
# at once, and it stopped on wire buffers that it put at Steiner points over the SRAMs (DPL-0036
# in trials g1d, g2b and g2c, GRT-0029 in a probe; the source "detailed_routing" did the same in
# g3). The global route's estimate is therefore written out as SPEF and read back, as the ECO
# reads extracted SPEF, with the estimator's source set to placement: the repairs see the
# detours, and the nets that they change are estimated from placement until the route is taken
# again. Trial g2d (r8 tree): setup -5.358 to -3.341 ns, hold -0.702 to +0.008 ns, slew misses
# 2,880 to 2,663, capacitance misses 140 to 65.
set spef_dir $::env(RESULTS_DIR)/grt_repair
file mkdir $spef_dir
# The estimator writes one file per corner where it knows several (name_CORNER.spef).
estimate_parasitics -global_routing -spef_file $spef_dir/grt.spef
puts "GRT repair: estimate written as [lsort [glob -tails -directory $spef_dir *.spef]]"
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  set file $spef_dir/grt_$corner.spef
  if {![file exists $file]} { set file $spef_dir/grt.spef }
  read_spef -corner $corner $file
}

# Slew and capacitance first, at the slow corner, then setup and hold at every corner with the
# margins of the tree stage, then shift hold with the scan inputs enabled. The route is then taken
# again in full once the cells are legal.
# The test-enable and scan-enable nets are repaired with their case analysis lifted (see
# flow/pre_cts.tcl).
# Slew and capacitance are repaired with the margins of flow/route.mk, since the global router's
# estimate of the long nets comes out low against the extracted layout.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $::env(TNR_GRT_SLEW_MARGIN) -cap_margin $::env(TNR_GRT_CAP_MARGIN) -verbose -match_cell_footprint
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing_helper
set_case_analysis 1 [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set_case_analysis 0 [get_ports {scan_en test_mode}]
tnr_clear_macros
if {[catch {detailed_placement} message]} {
  # A wire buffer left far from any free site: legalize again with a wider search.
  puts "GRT repair: $message; legalizing again with a wider search"
  detailed_placement -max_displacement {2000 400}
}
check_placement
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
file delete -force $spef_dir
tnr_grt_report "after repair"
