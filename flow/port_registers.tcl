proc tnr_sequential {master} {
  return [regexp {__(s?df|s?edf|dlx|dlclkp|sdlclkp)} $master]
}

# Registers reached from a data input port through logic only, at a data or enable pin; registers
# whose asynchronous reset comes from a reset port through buffers only (the reset synchronizers:
# behind them the reset passes a mux that test_mode holds in func); and registers that reach an
# output port through logic only. The clocks and the scan ports are left out. Sign-off of r9n
# counted the core reset synchronizer's last stage, 1.2 ns after the mean.
proc tnr_walk {front direction buffers_only accept} {
  set pins_in [expr {$direction eq "INPUT" ? "isInputSignal" : "isOutputSignal"}]
  set pins_out [expr {$direction eq "INPUT" ? "isOutputSignal" : "isInputSignal"}]
  set regs {}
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
          if {$accept eq "*" || [[$iterm getMTerm] getName] in $accept} {
            dict set regs [$inst getName] $inst
          }
          continue
        }
        if {$buffers_only && ![regexp {__(buf|clkbuf|inv|clkinv)_\d+$} $master]} continue
        foreach other [$inst getITerms] {
          if {[$other $pins_out] && [$other getNet] ne "NULL"} { lappend next [$other getNet] }
        }
      }
    }
    set front $next
  }
  return $regs
}

proc tnr_port_registers {} {
  set block [ord::get_db_block]
  set data {}
  set resets {}
  set outputs {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [regexp {^(clk|apb_pclk|scan_en|test_mode|scan_in.*|scan_out.*)$} $name]} continue
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend outputs $net
    } elseif {$name in {rst_n apb_presetn}} {
      lappend resets $net
    } else {
      lappend data $net
    }
  }
  set regs [tnr_walk $data INPUT 0 {D DE}]
  set regs [dict merge $regs [tnr_walk $resets INPUT 1 {RESET_B SET_B}]]
  set regs [dict merge $regs [tnr_walk $outputs OUTPUT 0 *]]
  return [dict values $regs]
}

proc tnr_mean_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e9} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  return [expr {$total / $count}]
}
