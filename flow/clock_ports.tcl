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
set delay_cells {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4
  sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s18_1
  sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s50_1}

source flow/port_registers.tcl

proc tnr_arrival {iterm} {
  set pin [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || abs($arrival) > 1e9} { return "" }
  return $arrival
}

# The furthest of a group's registers from the mean.
proc tnr_group_error {iterms mean} {
  set error 0.0
  foreach iterm $iterms { set error [expr {max($error, abs([tnr_arrival $iterm] - $mean))}] }
  return $error
}

# The slowest clock-pin slew of a group. A delay cell or a copy that drives its group slower than
# TNR_PORT_CLOCK_SLEW ns at the slow corner is not taken: in r9n a clkbuf_1 on ten flops gave
# 441.8 ps at tt_025C_1v80, against the 150 ps limit.
proc tnr_group_slew {iterms} {
  set slew 0.0
  foreach iterm $iterms {
    set pin [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  return $slew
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

set ::tnr_port_pins $port_pins
source flow/clock_ungated.tcl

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
# A late group gets a copy of one cell on its clock path, driving the group directly from beside it.
# The path is walked up from the group's net through plain clock buffers and at most one clock gate,
# and never through an inverter. A candidate is a copy of one cell of that walk, fed from any net
# further up that leaves no clock gate out of the path (a copy of the gate keeps its enable and
# test enable), so the group is still gated exactly as before. All groups try their k-th
# candidate in the same round, and each keeps the candidate, or its old net, nearest the mean.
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
proc tnr_gate {inst} { regexp {__s?dlclkp_\d+$} [[$inst getMaster] getName] }
proc tnr_buffer {inst} { regexp {__clk(buf|dlybuf\w+)_\d+$} [[$inst getMaster] getName] }

# Candidates {cell feed} for the group on net, at most max_up nets above each copied cell.
proc tnr_candidates {net max_up} {
  set path {}
  set gate_seen 0
  while {1} {
    set driver [tnr_driver $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    set is_gate [tnr_gate $inst]
    if {!$is_gate && ![tnr_buffer $inst]} break
    set input [tnr_clock_input $inst]
    if {$input eq ""} break
    lappend path [list $inst $is_gate [$input getNet]]
    set net [$input getNet]
    if {[llength $path] > 8} break
  }
  set candidates {}
  for {set i 0} {$i < [llength $path]} {incr i} {
    lassign [lindex $path $i] cell is_gate feed
    # A cell below a gate may only be fed from nets below that gate; a copy of the gate, or of a
    # buffer above it, may be fed from any net above it through plain buffers.
    set gates_below 0
    for {set j 0} {$j < $i} {incr j} { incr gates_below [lindex $path $j 1] }
    if {$gates_below} continue
    set up 0
    for {set j $i} {$j < [llength $path] && $up < $max_up} {incr j} {
      if {$j > $i && [lindex $path $j 1]} break
      lappend candidates [list $cell [lindex $path $j 2]]
      incr up
    }
  }
  return $candidates
}

proc tnr_attach {iterms cell feed name} {
  set block [ord::get_db_block]
  set master [$cell getMaster]
  if {[tnr_gate $cell]} { set master [[ord::get_db] findMaster [regsub {_\d+$} [$master getName] _4]] }
  set copy [odb::dbInst_create $block $master $name]
  set clock_input [tnr_clock_input $cell]
  foreach iterm [$cell getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [[$iterm getMTerm] getName]
    if {$pin eq [[$clock_input getMTerm] getName]} {
      [$copy findITerm $pin] connect $feed
    } else {
      [$copy findITerm $pin] connect [$iterm getNet]
    }
  }
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach iterm [$copy getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} { $iterm connect $net }
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  tnr_place_at_centre $copy $iterms
  return [list $copy $net]
}

proc tnr_detach {iterms attached old_net} {
  lassign $attached copy net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $old_net
  }
  odb::dbInst_destroy $copy
  odb::dbNet_destroy $net
}

set groups {}
set index 0
dict for {net_name iterms} $late {
  set net [$block findNet $net_name]
  set candidates [tnr_candidates $net 3]
  if {![llength $candidates]} continue
  lappend groups [dict create name port_clock_copy_$index iterms $iterms net $net candidates $candidates \
    before [tnr_group_arrival $iterms] attached "" tried {} best -1 error [tnr_group_error $iterms $mean]]
  incr index
}
set rounds [tcl::mathfunc::max 0 {*}[lmap group $groups { llength [dict get $group candidates] }]]
for {set k 0} {$k < $rounds} {incr k} {
  set changed {}
  foreach group $groups {
    set candidates [dict get $group candidates]
    if {$k < [llength $candidates]} {
      if {[dict get $group attached] ne ""} {
        tnr_detach [dict get $group iterms] [dict get $group attached] [dict get $group net]
      }
      lassign [lindex $candidates $k] cell feed
      dict set group attached [tnr_attach [dict get $group iterms] $cell $feed [dict get $group name]_$k]
    }
    lappend changed $group
  }
  set groups $changed
  estimate_parasitics -placement
  set now_mean [tnr_mean_arrival clk]
  set changed {}
  foreach group $groups {
    if {$k < [llength [dict get $group candidates]]} {
      set arrival [tnr_group_arrival [dict get $group iterms]]
      set error [tnr_group_error [dict get $group iterms] $now_mean]
      dict lappend group tried [format %.3f $arrival]
      if {$error < [dict get $group error] && [tnr_group_slew [dict get $group iterms]] <= $::env(TNR_PORT_CLOCK_SLEW)} {
        dict set group error $error
        dict set group best $k
      }
    }
    lappend changed $group
  }
  set groups $changed
}
set copies 0
foreach group $groups {
  if {[dict get $group attached] ne ""} {
    tnr_detach [dict get $group iterms] [dict get $group attached] [dict get $group net]
  }
  set best [dict get $group best]
  set kept "none"
  if {$best >= 0} {
    lassign [lindex [dict get $group candidates] $best] cell feed
    tnr_attach [dict get $group iterms] $cell $feed [dict get $group name]
    set kept "[[$cell getMaster] getName] on [$feed getName]"
    incr copies
  }
  puts [format "Port clocks: late group %s (%d) at %.3f ns, candidates %s, kept %s" \
    [[dict get $group net] getName] [llength [dict get $group iterms]] [dict get $group before] \
    [join [dict get $group tried] " "] $kept]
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
  set before_error [tnr_group_error $iterms $mean]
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
  lappend delays [list $inst $iterms $before $before_error]
  incr index
}
# A group keeps no cell where none brings its furthest register nearer the mean.
set kept 0
if {[llength $delays]} {
  set best {}
  foreach entry $delays {
    lassign $entry inst iterms before error
    dict set best [$inst getName] [list $error ""]
  }
  foreach cell $delay_cells {
    set master [[ord::get_db] findMaster $cell]
    foreach entry $delays { [lindex $entry 0] swapMaster $master }
    estimate_parasitics -placement
    set now_mean [tnr_mean_arrival clk]
    foreach entry $delays {
      lassign $entry inst iterms
      set error [tnr_group_error $iterms $now_mean]
      set name [$inst getName]
      if {$error < [lindex [dict get $best $name] 0] && [tnr_group_slew $iterms] <= $::env(TNR_PORT_CLOCK_SLEW)} {
        dict set best $name [list $error $master]
      }
    }
  }
  foreach entry $delays {
    lassign $entry inst iterms before
    set master [lindex [dict get $best [$inst getName]] 1]
    if {$master eq ""} {
      set old_net [[$inst findITerm A] getNet]
      set new_net [[$inst findITerm X] getNet]
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $old_net
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $new_net
      puts [format "Port clocks: early group of %d at %.3f ns keeps its net" [llength $iterms] $before]
      continue
    }
    $inst swapMaster $master
    incr kept
    puts [format "Port clocks: early group of %d at %.3f ns gets %s" [llength $iterms] $before [$master getName]]
  }
}

estimate_parasitics -placement
set mean [tnr_mean_arrival clk]
set worst 0.0
set offsets {}
foreach iterm $port_pins {
  set arrival [tnr_arrival $iterm]
  if {$arrival eq ""} continue
  set worst [expr {max($worst, abs($arrival - $mean))}]
  lappend offsets [list [expr {$arrival - $mean}] [[$iterm getInst] getName] [[$iterm getNet] getName]]
}
foreach entry [lrange [lsort -real -index 0 $offsets] 0 2] {
  puts [format "Port clocks: earliest %+.3f ns %s on %s" {*}$entry]
}
foreach entry [lrange [lsort -real -decreasing -index 0 $offsets] 0 2] {
  puts [format "Port clocks: latest %+.3f ns %s on %s" {*}$entry]
}
puts [format "Port clocks: %d delay cells, %d driver copies; worst port register %.3f ns from the mean %.3f ns at the slow corner" \
  $kept $copies $worst $mean]
