source $::env(SCRIPTS_DIR)/load.tcl
# LAST VIOLATIONS
# The ECO stage (flow/eco.tcl) leaves two kinds of miss that its own repairs cannot take, both made
# by its antenna rounds (r14, runs/r14_closure.rst):
# - A net that breaks the antenna rule again after a round and already carries diodes: the repair
#   does not touch a net with diodes (GRT-0243), so the net stays over the rule. r14: net5668, a
#   placement buffer's net in the chroma sigma lookup with six diodes, met3 side ratio 465.6
#   against 400.
# - A long net whose rounds of diodes load it past its driver: r14's net288, from the scan_in[0]
#   input buffer at the south edge to the head of chain 0 1.37 mm north, carried 71 diodes,
#   1.552 ns of slew (1.5 ns allowed) at 73 pins and 355.9 fF on input289/X (353.4 fF allowed).
# A net over its slew or capacitance limit that carries diodes loses them and gets a chain of
# buffers along the line from its driver to its loads, one every TNR_ECO_LAST_SPAN um, so that no
# wire segment is long enough to need many diodes; it gets a new route. A net over the antenna rule
# that carries diodes keeps its wires and gets one more diode beside each gate that breaks the
# rule, where the repair put none (r14: six diodes on net5668, none beside
# u_motion/g_component[2].g_chroma.u_sigma_lut/_4691_, the gate over the rule). Trial e3 took that
# net's diodes off and gave it a new route instead; the router ended its 24 iterations at 8
# violations and its first reroute round (12 nets) at 13, all within 25 um of two of that net's
# loads (runs/r15_closure.rst). Diode rounds follow for any net still over the rule.
# The stage reads the ECO's database with parasitics extracted from it (flow/eco_extract.tcl), so
# that it sees the diodes' load and the wires as sign-off does.
set empty_sdc 5_5_eco_last_empty.sdc
close [open $::env(RESULTS_DIR)/$empty_sdc w]
load_design 5_4_eco.odb $empty_sdc
set_dont_use $::env(DONT_USE_CELLS)
source flow/legalize.tcl
set block [ord::get_db_block]
estimate_parasitics -placement
foreach corner {slow typ fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_$corner.spef
}
set ::clock_tree_built 1
source $::env(TNR_SDC)
set_propagated_clock [all_clocks]

proc tnr_is_diode {inst} {
  string equal [[$inst getMaster] getType] CORE_ANTENNACELL
}
proc tnr_diodes {net} {
  set diodes {}
  foreach iterm [$net getITerms] {
    if {[tnr_is_diode [$iterm getInst]]} { lappend diodes [$iterm getInst] }
  }
  return $diodes
}

# Nets over the antenna rule, from the checker's report, each with the gate pins that break it.
proc tnr_antenna_violations {report} {
  check_antennas -report_file $report
  set nets {}
  set f [open $report]
  while {[gets $f line] >= 0} {
    if {[regexp {^\s*Net:\s+(\S+)} $line -> name]} { set net $name; unset -nocomplain pin }
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} { set pin $name }
    if {[string match *VIOLATED* $line]} {
      if {![info exists net] || ![info exists pin]} { error "ECO last: unparsed violation in $report: $line" }
      if {![dict exists $nets $net] || $pin ni [dict get $nets $net]} { dict lappend nets $net $pin }
    }
  }
  close $f
  return $nets
}
proc tnr_antenna_nets {report} { dict keys [tnr_antenna_violations $report] }

# Nets with a pin over its slew or capacitance limit at any corner, from the violator report. A
# violator line that names no pin of the design stops the stage.
proc tnr_electrical_nets {file} {
  report_check_types -max_slew -max_capacitance -violators > $file
  set f [open $file]
  set report [read $f]
  close $f
  set nets {}
  foreach line [split $report \n] {
    if {![regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} continue
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $pin_name]
      if {$pin eq ""} { error "ECO last: no pin or port $pin_name in $file" }
      set net [get_nets -quiet $pin_name]
    } else {
      set net [get_nets -quiet -of_objects $pin]
    }
    if {$net eq ""} continue
    # The database's name, which keeps the escapes of a bus bit inside a hierarchy.
    dict set nets [[sta::sta_to_db_net $net] getName] 1
  }
  return [dict keys $nets]
}

# Signal nets named in a detailed router's violation report.
proc tnr_drc_nets {report} {
  set block [ord::get_db_block]
  set nets {}
  set f [open $report]
  while {[gets $f line] >= 0} {
    if {![regexp {^\s*srcs:} $line]} continue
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

proc tnr_report {label} {
  puts [format "ECO last %s: setup %.3f ns, hold %.3f ns, %d slew and %d capacitance misses" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
tnr_report before

set antenna_violations [tnr_antenna_violations $::env(REPORTS_DIR)/5_5_eco_last_antenna_before.rpt]
set antenna_nets [dict keys $antenna_violations]
set electrical_nets [tnr_electrical_nets $::env(REPORTS_DIR)/5_5_eco_last_electrical_before.rpt]

# The output pin of a macro, driving a net over its limit.
proc tnr_macro_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} { return $iterm }
  }
  return {}
}

# Nets that carry diodes, and nets driven by a macro pin, are this stage's: any other miss is left
# to sign-off to report.
set split_nets {}
set macro_nets {}
set rediode_nets {}
foreach name $electrical_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "ECO last: no net $name in the database" }
  if {[llength [tnr_diodes $net]] > 0} {
    lappend split_nets $name
  } elseif {[tnr_macro_driver $net] ne ""} {
    lappend macro_nets $name
  }
}
foreach name $antenna_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [tnr_diodes $net]] == 0 || $name in $split_nets} continue
  lappend rediode_nets $name
}
puts "ECO last: [llength $antenna_nets] antenna nets, [llength $electrical_nets] nets over slew or capacitance; buffered: $split_nets; buffered at a macro pin: $macro_nets; diodes added: $rediode_nets"

# PORT REGISTER CLOCKS AGAIN
# The ECO's routes after its balance can give clock nets other wires: in r16 the ECO did so to 1,346
# of the 6,549 clock nets that it did not change, clknet_0_clk among them. This stage reads the
# ECO's database with its own extraction, so the port registers are measured again here, and each
# group that has come out early gets a delay cell as in the ECO (flow/port_clock_eco.tcl). The
# stage's own route is small: in trial h0 a route of the ECO's balance alone (376 nets) left every
# other clock net as it was. Holding the clock nets as special nets in the ECO's routes instead
# started the same route from 5,185 violations in place of 105, and the router stopped at its end
# (DRT-0300, preferred access point not found; trials h1 and h1b).
source flow/port_clock_eco.tcl
set early_groups [tnr_port_clock_eco 0]
if {[llength $split_nets] == 0 && [llength $macro_nets] == 0 && [llength $rediode_nets] == 0 && $early_groups == 0} {
  puts "ECO last: nothing to repair"
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  exit
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental
# The delay cells go in ahead of remove_fillers: with the fillers removed first, the first
# insert_buffer of this step stopped with EST-0104 (inconsistent parasitics state) on r20's ECO
# database, the first on which the step found early groups, and in this order it ran (runs/r20_release.rst).
if {$early_groups > 0} { tnr_port_clock_eco }
remove_fillers
set touched {}
foreach name $split_nets {
  set net [$block findNet $name]
  set diodes [tnr_diodes $net]
  puts "ECO last: $name loses [llength $diodes] diodes"
  foreach diode $diodes {
    odb::dbInst_destroy $diode
  }
  dict set touched $name $net
}

# DIODES BESIDE THE GATES OVER THE RULE
# Of the same master as the net's own diodes, placed on the gate and legalized beside it below.
set diodes_added 0
foreach name $rediode_nets {
  set net [$block findNet $name]
  set master [[lindex [tnr_diodes $net] 0] getMaster]
  set mterms [lmap m [$master getMTerms] {
    if {[$m getSigType] in {POWER GROUND}} continue
    set m
  }]
  if {[llength $mterms] != 1} { error "ECO last: [$master getName] has [llength $mterms] signal pins" }
  foreach pin [dict get $antenna_violations $name] {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} { error "ECO last: the antenna report names $pin, which is no instance pin" }
    incr diodes_added
    set diode [odb::dbInst_create $block $master eco_last_diode_$diodes_added]
    lassign [[$iterm getInst] getLocation] x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm [[lindex $mterms 0] getName]] connect $net
    puts "ECO last: $name gets [$diode getName] ([$master getName]) beside $pin"
  }
}

# BUFFER CHAINS
# The chain runs from the driver towards the mean of the loads; its last buffer drives every load.
set buffer_master [[ord::get_db] findMaster $::env(TNR_ECO_LAST_BUFFER)]
if {$buffer_master eq "NULL"} { error "ECO last: no master $::env(TNR_ECO_LAST_BUFFER)" }
set span [ord::microns_to_dbu $::env(TNR_ECO_LAST_SPAN)]
set count 0
foreach name $split_nets {
  set net [$block findNet $name]
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
  }
  if {$driver eq "" || [llength $loads] == 0} {
    puts "ECO last: $name has no driving cell or no load, left unbuffered"
    continue
  }
  lassign [[$driver getInst] getLocation] x0 y0
  set sx 0; set sy 0
  foreach iterm $loads { lassign [[$iterm getInst] getLocation] x y; incr sx $x; incr sy $y }
  set x1 [expr {$sx / [llength $loads]}]
  set y1 [expr {$sy / [llength $loads]}]
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set stages [expr {int($length / $span)}]
  puts [format "ECO last: %s, %.0f um from driver to loads, %d buffers" $name [ord::dbu_to_microns $length] $stages]
  if {$stages == 0} continue
  set in_net $net
  for {set k 1} {$k <= $stages} {incr k} {
    incr count
    set buffer [odb::dbInst_create $block $buffer_master eco_last_buf_$count]
    set x [expr {$x0 + ($x1 - $x0) * $k / ($stages + 1)}]
    set y [expr {$y0 + ($y1 - $y0) * $k / ($stages + 1)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set out_net [odb::dbNet_create $block eco_last_net_$count]
    foreach mterm [$buffer_master getMTerms] {
      set sig [$mterm getSigType]
      set iterm [$buffer findITerm [$mterm getName]]
      if {$sig eq "POWER" || $sig eq "GROUND"} continue
      if {[$mterm getIoType] eq "INPUT"} { $iterm connect $in_net } else { $iterm connect $out_net }
    }
    dict set touched [$out_net getName] $out_net
    set in_net $out_net
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $in_net
  }
}

# BUFFERS AT MACRO PINS
# The SRAM outputs allow 27.56 fF. The router can detour such a net far beyond the Steiner tree
# from which the resizer's repairs estimate it, and those repairs then see no miss. In r25,
# u_mask/g_bank[1].u_sram/dout[3] ran 290 um of wire from the macro's top edge to its only load
# 93 um north and put 38.35 fF on dout0[3] at ss_100C_1v60, through the global-route repair, the
# ECO and this step. Such a net gets a buffer on the pin, which then drives only the buffer, and
# the buffer takes the old loads. A buf_4 input adds 2.4 fF to the pin.
set pin_buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
if {$pin_buffer_master eq "NULL"} { error "ECO last: no master sky130_fd_sc_hd__buf_4" }
set pin_count 0
foreach name $macro_nets {
  set net [$block findNet $name]
  set driver [tnr_macro_driver $net]
  set loads [lmap iterm [$net getITerms] {
    if {$iterm eq $driver} continue
    set iterm
  }]
  incr pin_count
  set buffer [odb::dbInst_create $block $pin_buffer_master eco_last_pin_buf_$pin_count]
  set box [$driver getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  set out_net [odb::dbNet_create $block eco_last_pin_net_$pin_count]
  foreach mterm [$pin_buffer_master getMTerms] {
    set sig [$mterm getSigType]
    set iterm [$buffer findITerm [$mterm getName]]
    if {$sig eq "POWER" || $sig eq "GROUND"} continue
    if {[$mterm getIoType] eq "INPUT"} { $iterm connect $net } else { $iterm connect $out_net }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $out_net
  }
  dict set touched $name $net
  dict set touched [$out_net getName] $out_net
  puts "ECO last: $name gets [$buffer getName] ([$pin_buffer_master getName]) on [[$driver getInst] getName]/[[$driver getMTerm] getName], which takes its [llength $loads] loads"
}
global_connect

# Cells that were there before stay where they are, so only the new buffers move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
# The nets of new and moved cells lose their wires, but not for a new diode: a net that gets one
# keeps its wires, and the router joins the diode to them, as after each diode round of the ECO.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  if {![dict exists $before $name] && [tnr_is_diode $inst]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
set access_nets {}
if {[file exists $::env(RESULTS_DIR)/5_5_eco_last_access.txt]} {
  set f [open $::env(RESULTS_DIR)/5_5_eco_last_access.txt]
  foreach name [split [string trim [read $f]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "ECO last: no net $name, listed in 5_5_eco_last_access.txt" }
    dict set access_nets $name $net
    dict set touched $name $net
  }
  close $f
  puts "ECO last: nets rerouted after DRT-1231 in an earlier run: [dict keys $access_nets]"
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
puts "ECO last: [dict size $touched] nets rerouted"

# ROUTING
# On a database read back from a file, the detailed router can stop in its first iteration with
# DRT-1231 (a pin without access point) on a pin of a net that nothing here touched: on r14's ECO
# database it stopped on u_output/pix_out_data[17]$_DFF_PN0_/RESET_B, and did so with no change at
# all (trial e1, runs/r14_closure.rst). Run again in the same session, the router kept the stopped
# run's state and started from 63,664 violations (trial e2). So the stage writes the net of each
# such pin to 5_5_eco_last_access.txt and stops with the file 5_5_eco_last.retry; the Makefile then
# runs the stage again from the start, and the nets listed lose their wires with the nets changed
# above, so that they get a new global and detailed route. A net that stops the router twice stops
# the flow.
set access_file $::env(RESULTS_DIR)/5_5_eco_last_access.txt
proc tnr_detailed_route {iterations} {
  set block [ord::get_db_block]
  set log $::env(REPORTS_DIR)/5_5_eco_last_drt_session.log
  set failed [catch {
    tee -file $log [list detailed_route -output_drc $::env(REPORTS_DIR)/5_5_eco_last_drt.rpt \
      -droute_end_iter $iterations -verbose 1]
  } message]
  if {!$failed} return
  set f [open $log]
  set text [read $f]
  close $f
  set pins [lmap {all pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {set pin}]
  if {[llength $pins] == 0} { error "ECO last: detailed route stopped: $message" }
  set f [open $::access_file a]
  foreach pin $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} { error "ECO last: DRT-1231 names $pin, which is no instance pin" }
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "ECO last: DRT-1231 names $pin, which has no net" }
    set name [$net getName]
    if {[dict exists $::access_nets $name]} { error "ECO last: $pin stopped the router again after its net $name was rerouted" }
    puts "ECO last: the router stopped on $pin (DRT-1231); its net $name gets a new route in the next run"
    puts $f $name
  }
  close $f
  close [open $::env(RESULTS_DIR)/5_5_eco_last.retry w]
  exit 1
}
# As in flow/eco.tcl: the nets of a violation left after a bounded route get a new route, up to
# three times.
proc tnr_reroute_violations {} {
  set block [ord::get_db_block]
  for {set round 1} {$round <= 3} {incr round} {
    set nets [tnr_drc_nets $::env(REPORTS_DIR)/5_5_eco_last_drt.rpt]
    if {[dict size $nets] == 0} return
    puts "ECO last: reroute round $round, [dict size $nets] nets in violations: [lrange [dict keys $nets] 0 9]"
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
# As in flow/eco.tcl: diode rounds with a 10% margin until one adds none, at most three.
for {set round 1} {$round <= 3} {incr round} {
  set instances [llength [$block getInsts]]
  repair_antennas -diode_only -ratio_margin 10
  set diodes [expr {[llength [$block getInsts]] - $instances}]
  puts "ECO last: antenna round $round, $diodes diodes added"
  if {$diodes == 0} break
  tnr_detailed_route 24
  tnr_reroute_violations
}
set left [tnr_antenna_nets $::env(REPORTS_DIR)/5_5_eco_last_antenna_after.rpt]
puts "ECO last: [llength $left] antenna nets left: $left"
set watched [concat $split_nets $rediode_nets]
for {set k 1} {$k <= $count} {incr k} { lappend watched eco_last_net_$k }
lappend watched {*}$macro_nets
for {set k 1} {$k <= $pin_count} {incr k} { lappend watched eco_last_pin_net_$k }
foreach name $watched {
  set net [$block findNet $name]
  if {$net ne "NULL"} { puts "ECO last: $name carries [llength [tnr_diodes $net]] diodes" }
}
tnr_report "after (changed nets estimated from placement, the rest extracted)"

# FILL
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
