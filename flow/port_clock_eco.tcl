# PORT REGISTER CLOCKS ON EXTRACTED PARASITICS
# The tree stage balances the port registers against the mean clk arrival on placement parasitics
# (flow/clock_ports.tcl). Once routed they moved: in r10 the tree stage left them within 0.255 ns
# of the mean at the slow corner, and the routed database had 41 of them 0.5 to 0.84 ns early, on
# leaves of the ungated branch. Here, on the extracted parasitics of the routed database, each
# group of port registers on one clock net that is more than TNR_PORT_CLOCK_TOL ns early gets a
# delay cell between its net and its clock pins, sized as at the tree stage: every candidate is
# tried on every group at once, and a group keeps the one that brings its furthest register
# nearest the mean with its clock-pin slew at most TNR_PORT_CLOCK_SLEW ns, or its old net.
# Late groups are reported only.

# The selection of port registers and the arrival helpers are those of the tree stage, read from
# its script so that both stages count the same registers.
proc tnr_load_procs {file names} {
  set f [open $file]
  set lines [split [read $f] \n]
  close $f
  foreach name $names {
    set body {}
    set inside 0
    foreach line $lines {
      if {!$inside && [string match "proc $name *" $line]} { set inside 1 }
      if {$inside} {
        lappend body $line
        if {$line eq "\}"} break
      }
    }
    if {![llength $body]} { error "port_clock_eco: proc $name not found in $file" }
    uplevel #0 [join $body \n]
  }
}
source flow/port_registers.tcl
tnr_load_procs flow/clock_ports.tcl {tnr_arrival tnr_group_error tnr_group_slew tnr_group_arrival}
tnr_load_procs flow/clock_split.tcl {tnr_centre}

# A configuration is a chain of cells from the group's old net to its clock pins: one cell, or a
# delay cell ahead of a clock buffer that drives the group, for groups that one cell cannot bring
# up to the mean within the slew bound (in r10, up to ten registers 0.86 ns early).
proc tnr_port_clock_configurations {} {
  set configurations {}
  foreach cell {clkbuf_16 clkbuf_8 clkbuf_4 clkbuf_2 clkdlybuf4s15_1 clkdlybuf4s18_1 clkdlybuf4s25_1 clkdlybuf4s50_1} {
    lappend configurations [list sky130_fd_sc_hd__$cell]
  }
  foreach first {clkbuf_2 clkdlybuf4s15_1 clkdlybuf4s25_1 clkdlybuf4s50_1} {
    foreach last {clkbuf_4 clkbuf_8 clkbuf_16} {
      lappend configurations [list sky130_fd_sc_hd__$first sky130_fd_sc_hd__$last]
    }
  }
  return $configurations
}

# Puts a chain of cells between the group's net and its clock pins, the last cell at the group's
# centre and the others beside it. Returns the cells from the net side.
proc tnr_port_clock_attach {iterms chain name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [tnr_centre $iterm] cx cy
    incr x $cx
    incr y $cy
  }
  set location [list [expr {$x / [llength $iterms] / double($dbu)}] [expr {$y / [llength $iterms] / double($dbu)}]]
  set loads [lmap iterm $iterms { get_pins "[string map {\\ {}} [[$iterm getInst] getName]]/CLK" }]
  set cells {}
  set index [llength $chain]
  foreach master [lreverse $chain] {
    incr index -1
    insert_buffer -load_pins $loads -buffer_cell $master -location $location \
      -buffer_name ${name}_$index -net_name ${name}_net_$index
    set cell ""
    foreach iterm [[[lindex $iterms 0] getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set cell [$iterm getInst] }
    }
    if {[llength $cells]} {
      # The chain grows towards the net: the new cell drives the previous one.
      set previous [lindex $cells 0]
      set cell ""
      foreach iterm [[[$previous findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set cell [$iterm getInst] }
      }
    }
    set cells [linsert $cells 0 $cell]
    set loads [list [get_pins "[string map {\\ {}} [$cell getName]]/A"]]
  }
  return $cells
}

proc tnr_port_clock_detach {iterms cells} {
  set old_net [[[lindex $cells 0] findITerm A] getNet]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $old_net
  }
  foreach cell $cells {
    set out [[$cell findITerm X] getNet]
    [$cell findITerm A] disconnect
    odb::dbInst_destroy $cell
    if {[llength [$out getITerms]] == 0} { odb::dbNet_destroy $out }
  }
}

# With apply 0 the registers are only measured, and the number of early groups is returned.
proc tnr_port_clock_eco {{apply 1}} {
  set tolerance $::env(TNR_PORT_CLOCK_TOL)
  set clk_pins {}
  foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
    dict set clk_pins [get_full_name $pin] 1
  }
  # Sign-off counts the scan ports' registers too (443 port registers in r10, against the tree
  # stage's 430): the first register of each chain behind scan_in and the last one before
  # scan_out, which have port budgets in func. In the r10 ECO trial the last register of chain 7
  # was the one left 0.517 ns early.
  set block [ord::get_db_block]
  set scan_in {}
  set scan_out {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    if {[string match scan_in* [$bterm getName]]} { lappend scan_in $net }
    if {[string match scan_out* [$bterm getName]]} { lappend scan_out $net }
  }
  set registers [tnr_port_registers]
  lappend registers {*}[dict values [tnr_walk $scan_in INPUT 0 {SCD}]]
  lappend registers {*}[dict values [tnr_walk $scan_out OUTPUT 0 *]]
  set port_pins {}
  set seen {}
  foreach inst $registers {
    if {[dict exists $seen [$inst getName]]} continue
    dict set seen [$inst getName] 1
    set master [[$inst getMaster] getName]
    if {![tnr_sequential $master] || [regexp {dlclkp} $master]} continue
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} continue
    if {![dict exists $clk_pins "[string map {\\ {}} [$inst getName]]/CLK"]} continue
    lappend port_pins $iterm
  }
  set mean [tnr_mean_arrival clk]
  set early {}
  set late 0
  set worst 0.0
  foreach iterm $port_pins {
    set arrival [tnr_arrival $iterm]
    if {$arrival eq ""} continue
    set worst [expr {max($worst, abs($arrival - $mean))}]
    if {$arrival < $mean - $tolerance} { dict lappend early [[$iterm getNet] getName] $iterm }
    if {$arrival > $mean + $tolerance} { incr late }
  }
  puts [format "ECO port clocks: %d clk port registers, mean %.3f ns, worst %.3f ns from it, %d early groups (%d registers), %d late registers" \
    [llength $port_pins] $mean $worst [dict size $early] [llength [concat {*}[dict values $early]]] $late]
  if {!$apply} { return [dict size $early] }
  set groups {}
  set index 0
  dict for {net_name iterms} $early {
    lappend groups [dict create name eco_port_clock_$index iterms $iterms error [tnr_group_error $iterms $mean] \
      best -1 cells {}]
    incr index
  }
  set configurations [tnr_port_clock_configurations]
  for {set k 0} {$k < [llength $configurations]} {incr k} {
    set chain [lindex $configurations $k]
    set changed {}
    foreach group $groups {
      if {[llength [dict get $group cells]]} { tnr_port_clock_detach [dict get $group iterms] [dict get $group cells] }
      dict set group cells [tnr_port_clock_attach [dict get $group iterms] $chain [dict get $group name]_$k]
      lappend changed $group
    }
    set groups $changed
    set now_mean [tnr_mean_arrival clk]
    set changed {}
    foreach group $groups {
      set iterms [dict get $group iterms]
      set error [tnr_group_error $iterms $now_mean]
      if {$error < [dict get $group error] && [tnr_group_slew $iterms] <= $::env(TNR_PORT_CLOCK_SLEW)} {
        dict set group error $error
        dict set group best $k
      }
      lappend changed $group
    }
    set groups $changed
  }
  set kept 0
  foreach group $groups {
    set iterms [dict get $group iterms]
    tnr_port_clock_detach $iterms [dict get $group cells]
    set best [dict get $group best]
    if {$best < 0} continue
    set chain [lindex $configurations $best]
    tnr_port_clock_attach $iterms $chain [dict get $group name]
    incr kept
    puts [format "ECO port clocks: group of %d on %s gets %s (%.3f ns off)" [llength $iterms] \
      [[[lindex $iterms 0] getInst] getName] [join [lmap m $chain { regsub {sky130_fd_sc_hd__} $m {} }] " > "] \
      [dict get $group error]]
  }
  set mean [tnr_mean_arrival clk]
  set worst 0.0
  set over 0
  foreach iterm $port_pins {
    set arrival [tnr_arrival $iterm]
    if {$arrival eq ""} continue
    set worst [expr {max($worst, abs($arrival - $mean))}]
    if {abs($arrival - $mean) > 0.5} { incr over }
  }
  puts [format "ECO port clocks: %d groups changed; mean %.3f ns, worst port register %.3f ns from it, %d over 0.5 ns (slow corner, derated)" \
    $kept $mean $worst $over]
}
