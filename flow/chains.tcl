# SCAN CHAINS
# Eight chains, balanced within one flop and ordered by the global placement. The APB flops head
# chain 0, and a lockup latch on their clock passes their data to the core flops that follow.
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8
set scan_enable [[$block findBTerm scan_en] getNet]
set buffer [$db findMaster sky130_fd_sc_hd__buf_2]
set lockup [$db findMaster sky130_fd_sc_hd__dlxtn_1]

# CLOCK DOMAINS
# A flop's clock is followed back through buffers and clock gates to its clock port.
proc tnr_clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__s?dlclkp_} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {__(bufbuf|buf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s)_\d+$} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

proc tnr_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops are taken up the west half of their group and back down the east half, so that each
# chain starts and ends on the south side, near the scan pins.
proc tnr_loop {flops} {
  set by_x [lsort -integer -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set up [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  return [lmap entry [concat $up $down] { lindex $entry 0 }]
}

set core {}
set apb {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__s(e)?df} $master]} continue
  if {[regexp {n_\d+$} $master]} {
    utl::error FLW 941 "[$inst getName]: falling-edge scan flop $master is not handled"
  }
  set entry [list $inst {*}[tnr_centre $inst]]
  switch [tnr_clock_port [[$inst findITerm CLK] getNet]] {
    clk { lappend core $entry }
    apb_pclk { lappend apb $entry }
    default { utl::error FLW 942 "[$inst getName]: clock reaches neither clk nor apb_pclk" }
  }
}

# LENGTHS
set total [expr {[llength $core] + [llength $apb]}]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
}
if {[llength $apb] > [lindex $lengths 0]} {
  utl::error FLW 943 "[llength $apb] APB flops do not fit in a chain of [lindex $lengths 0]"
}

# ORDER
# The core flops are cut into groups from west to east, so chain 0, which also holds the APB
# bridge in the north-west corner, takes the westmost ones.
set core [lsort -integer -index 1 $core]
set start 0
set orders {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set count [expr {[lindex $lengths $chain] - ($chain == 0 ? [llength $apb] : 0)}]
  set order [tnr_loop [lrange $core $start [expr {$start + $count - 1}]]]
  incr start $count
  if {$chain == 0} {
    set order [list {*}[tnr_loop $apb] lockup {*}$order]
  }
  # A chain must not end on the first stage of a synchronizer.
  if {[regexp {stage1_q} [[lindex $order end] getName]]} {
    set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
  }
  lappend orders $order
}

# STITCH
proc tnr_output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

set chain 0
foreach order $orders {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_in_$chain]
    $bterm connect $net
  }
  set previous ""
  foreach inst $order {
    if {$inst eq "lockup"} {
      set latch [odb::dbInst_create $block $lockup scan_lockup_$chain]
      $latch setLocation {*}[tnr_centre $previous]
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      set net [tnr_output_net [$latch findITerm Q] scan_lockup_${chain}_q]
      continue
    }
    [$inst findITerm SCD] connect $net
    [$inst findITerm SCE] connect $scan_enable
    set net [tnr_output_net [$inst findITerm Q] scan_${chain}_[$inst getId]]
    set previous $inst
  }

  # The RTL ties scan_out low until now. The tie is cut off and the last flop drives the port
  # through a buffer, because its Q also has functional loads.
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set tied [$bterm getNet]
  $bterm disconnect
  set port_net [odb::dbNet_create $block scan_out_$chain]
  $bterm connect $port_net
  set driver [odb::dbInst_create $block $buffer scan_out_buffer_$chain]
  $driver setLocation {*}[tnr_centre $previous]
  $driver setPlacementStatus PLACED
  [$driver findITerm A] connect $net
  [$driver findITerm X] connect $port_net
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tied getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads == 0} {
      foreach iterm [$tied getITerms] {
        set tie [$iterm getInst]
        $iterm disconnect
        if {[regexp {__conb_} [[$tie getMaster] getName]]} {
          set used 0
          foreach other [$tie getITerms] {
            if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} { set used 1 }
          }
          if {!$used} { odb::dbInst_destroy $tie }
        }
      }
      odb::dbNet_destroy $tied
    }
  }
  puts "Scan chain $chain: [llength [lsearch -all -inline -not $order lockup]] flops"
  incr chain
}
global_connect
