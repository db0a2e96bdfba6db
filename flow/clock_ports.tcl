# PORT REGISTER CLOCKS
# The port budgets count from the mean clk arrival, so every register that a functional port reaches
# without another register between must be clocked within 0.5 ns of that mean (specification,
# "Clock structure"). In r8 the tree builder balanced the gate copies coarsely: the unpacker FIFO
# entries behind one gate came 1.06 ns early at the slow corner and the output unit's flops on
# three leaves of the ungated branch 0.57 ns late. Each port register more than TNR_PORT_CLOCK_TOL
# ns off the mean is moved here, group by group (the port registers of one clock net):
# - a late group gets its own copy of its net's driver beside it, fed from the driver's input net
#   or a net further up the tree, whichever brings it nearest the mean;
# - then an early group, including one that such a copy left early, gets a delay cell between its
#   net and its clock pins, whose size is picked by trying each candidate at once on every group.
source flow/clock_split.tcl
set block [ord::get_db_block]
set tolerance $::env(TNR_PORT_CLOCK_TOL)
set delay_cells {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s18_1
  sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s50_1}

proc tnr_sequential {master} {
  return [regexp {__(s?df|s?edf|dlx|dlclkp|sdlclkp)} $master]
}

# Registers reached from a functional input port through logic only, and registers that reach a
# functional output port so. Clocks, resets and the scan ports are not functional ports here.
proc tnr_port_registers {} {
  set block [ord::get_db_block]
  set regs {}
  foreach {direction pins_in pins_out} {INPUT isInputSignal isOutputSignal OUTPUT isOutputSignal isInputSignal} {
    set front {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getIoType] ne $direction} continue
      if {[regexp {^(clk|apb_pclk|rst_n|apb_presetn|scan_en|test_mode|scan_in.*|scan_out.*)$} [$bterm getName]]} continue
      if {[$bterm getNet] ne "NULL"} { lappend front [$bterm getNet] }
    }
    set seen {}
    while {[llength $front]} {
      set next {}
      foreach net $front {
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach iterm [$net getITerms] {
          if {![$iterm $pins_in]} continue
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          if {[$inst isBlock]} continue
          if {[tnr_sequential $master]} {
            if {$direction eq "OUTPUT" || [[$iterm getMTerm] getName] in {D DE}} {
              dict set regs [$inst getName] $inst
            }
            continue
          }
          foreach other [$inst getITerms] {
            if {[$other $pins_out] && [$other getNet] ne "NULL"} { lappend next [$other getNet] }
          }
        }
      }
      set front $next
    }
  }
  return [dict values $regs]
}

proc tnr_arrival {iterm} {
  set pin [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || abs($arrival) > 1e9} { return "" }
  return $arrival
}

proc tnr_group_arrival {iterms} {
  set total 0.0
  foreach iterm $iterms { set total [expr {$total + [tnr_arrival $iterm]}] }
  return [expr {$total / [llength $iterms]}]
}

# The clock pins of the clk port registers, grouped by their net.
set clk_pins {}
foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
  dict set clk_pins [get_full_name $pin] 1
}
set port_pins {}
foreach inst [tnr_port_registers] {
  if {[tnr_sequential [[$inst getMaster] getName]] == 0 || [regexp {dlclkp} [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} continue
  set name "[string map {\\ {}} [$inst getName]]/CLK"
  if {![dict exists $clk_pins $name]} continue
  lappend port_pins $iterm
}

estimate_parasitics -placement
set mean [tnr_mean_arrival clk]
set early {}
set late {}
foreach iterm $port_pins {
  set arrival [tnr_arrival $iterm]
  if {$arrival eq ""} continue
  set net [$iterm getNet]
  if {$arrival < $mean - $tolerance} { dict lappend early [$net getName] $iterm }
  if {$arrival > $mean + $tolerance} { dict lappend late [$net getName] $iterm }
}
puts [format "Port clocks: %d clk port registers, mean %.3f ns, %d early groups (%d), %d late groups (%d)" \
  [llength $port_pins] $mean [dict size $early] [llength [concat {*}[dict values $early]]] \
  [dict size $late] [llength [concat {*}[dict values $late]]]]

# LATE GROUPS
# The copy's clock input is tried on the driver's own input net, then on each net further up the
# tree while the net between is driven by a plain clock buffer, so that no gate or inverter is
# skipped; the level that brings the group nearest the mean stays.
proc tnr_clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  return ""
}
proc tnr_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}
set copies 0
dict for {net_name iterms} $late {
  set net [$block findNet $net_name]
  set driver_iterm [tnr_driver $net]
  if {$driver_iterm eq ""} continue
  set driver [$driver_iterm getInst]
  set clock_input [tnr_clock_input $driver]
  if {$clock_input eq ""} continue
  set before [tnr_group_arrival $iterms]
  set levels [list [$clock_input getNet]]
  while {[llength $levels] < 4} {
    set upper [tnr_driver [lindex $levels end]]
    if {$upper eq "" || ![regexp {__clkbuf_\d+$} [[[$upper getInst] getMaster] getName]]} break
    set upper_input [tnr_clock_input [$upper getInst]]
    if {$upper_input eq ""} break
    lappend levels [$upper_input getNet]
  }
  set copy [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_port$copies"]
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
  }
  set copy_net [odb::dbNet_create $block "${net_name}_port$copies"]
  $copy_net setSigType CLOCK
  [$copy findITerm [[$driver_iterm getMTerm] getName]] connect $copy_net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $copy_net
  }
  tnr_place_at_centre $copy $iterms
  set copy_input [$copy findITerm [[$clock_input getMTerm] getName]]
  set best [list [expr {abs($before - $mean)}] ""]
  set tried {}
  foreach level $levels {
    $copy_input disconnect
    $copy_input connect $level
    estimate_parasitics -placement
    set after [tnr_group_arrival $iterms]
    lappend tried [format %.3f $after]
    if {abs($after - $mean) < [lindex $best 0]} { set best [list [expr {abs($after - $mean)}] $level] }
  }
  puts [format "Port clocks: late group %s (%d, %s): %.3f ns, copy on levels 1 to %d: %s" $net_name \
    [llength $iterms] [[$driver getMaster] getName] $before [llength $levels] [join $tried " "]]
  if {[lindex $best 1] ne ""} {
    $copy_input disconnect
    $copy_input connect [lindex $best 1]
    incr copies
    continue
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  odb::dbInst_destroy $copy
  odb::dbNet_destroy $copy_net
}

# EARLY GROUPS
# Taken after the late groups, since a copy high in the tree can leave its group early.
estimate_parasitics -placement
set mean [tnr_mean_arrival clk]
set early {}
foreach iterm $port_pins {
  set arrival [tnr_arrival $iterm]
  if {$arrival ne "" && $arrival < $mean - $tolerance} { dict lappend early [[$iterm getNet] getName] $iterm }
}
set delays {}
set index 0
dict for {net_name iterms} $early {
  set before [tnr_group_arrival $iterms]
  set pins [lmap iterm $iterms { string cat [string map {\\ {}} [[$iterm getInst] getName]] /CLK }]
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [tnr_centre $iterm] cx cy
    incr x $cx
    incr y $cy
  }
  set dbu [$block getDbUnitsPerMicron]
  set location [list [expr {$x / [llength $iterms] / double($dbu)}] [expr {$y / [llength $iterms] / double($dbu)}]]
  set pin_objects [lmap pin $pins { get_pins $pin }]
  insert_buffer -net [get_nets -of_objects [lindex $pin_objects 0]] -load_pins $pin_objects \
    -buffer_cell [lindex $delay_cells 0] -location $location -buffer_name port_clock_delay_$index \
    -net_name port_clock_delay_net_$index
  set inst ""
  foreach iterm [[[lindex $iterms 0] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set inst [$iterm getInst] }
  }
  lappend delays [list $inst $iterms $before]
  incr index
}
if {[llength $delays]} {
  set best {}
  foreach cell $delay_cells {
    set master [[ord::get_db] findMaster $cell]
    foreach entry $delays { [lindex $entry 0] swapMaster $master }
    estimate_parasitics -placement
    set now_mean [tnr_mean_arrival clk]
    foreach entry $delays {
      lassign $entry inst iterms before
      set error [expr {abs([tnr_group_arrival $iterms] - $now_mean)}]
      set name [$inst getName]
      if {![dict exists $best $name] || $error < [lindex [dict get $best $name] 0]} {
        dict set best $name [list $error $master]
      }
    }
  }
  foreach entry $delays {
    lassign $entry inst iterms before
    set master [lindex [dict get $best [$inst getName]] 1]
    $inst swapMaster $master
    puts [format "Port clocks: early group of %d at %.3f ns gets %s" [llength $iterms] $before [$master getName]]
  }
}

estimate_parasitics -placement
set mean [tnr_mean_arrival clk]
set worst 0.0
foreach iterm $port_pins {
  set arrival [tnr_arrival $iterm]
  if {$arrival eq ""} continue
  set worst [expr {max($worst, abs($arrival - $mean))}]
}
puts [format "Port clocks: %d delay cells, %d driver copies; worst port register %.3f ns from the mean %.3f ns at the slow corner" \
  [llength $delays] $copies $worst $mean]
