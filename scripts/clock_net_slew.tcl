# CLOCK-NET SLEW OF THE HAND-OFF VIEWS
# Walks each clock tree from its port through buffers, inverters and clock gates, in the
# hand-off netlist with its SPEF and func SDC at one corner, and reports for each tree net the
# slowest slew at its loads and the capacitance it carries. Prints the slowest nets, the
# slowest net of each kind, and the latest and earliest register clock pins of each kind of
# branch against the clk mean. A record, not a check: the sign-off's clocks check judges the
# clock pins.
#   VIEWS_DIR             the hand-off views (tnr_top.v, tnr_top_CORNER.spef, tnr_top_func.sdc)
#   VIEWS_CORNER          ss_100C_1v60, tt_025C_1v80 or ff_n40C_1v95
#   KIT_DIR               the run-time SRAM views (build/kit)
#   CLOCK_NET_SLEW_TOP    how many of the slowest nets to print, 20 unless set
#   CLOCK_NET_SLEW_PINS   clock pins whose arrival is printed as well, none unless set
foreach name {VIEWS_DIR VIEWS_CORNER KIT_DIR PDK_ROOT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "CLOCK-NET-SLEW FAIL $name is not set"
  }
}
set views $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set top 20
if {[info exists ::env(CLOCK_NET_SLEW_TOP)] && $::env(CLOCK_NET_SLEW_TOP) ne ""} {
  set top $::env(CLOCK_NET_SLEW_TOP)
}
set libs [list $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib \
  $::env(KIT_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
  $::env(KIT_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib]
foreach input [concat $libs [list $views/tnr_top.v $views/tnr_top_$corner.spef $views/tnr_top_func.sdc]] {
  if {![file exists $input] || [file size $input] == 0} {
    error "CLOCK-NET-SLEW FAIL missing input $input"
  }
}
foreach lib $libs {
  read_liberty $lib
}
read_verilog $views/tnr_top.v
link_design tnr_top
read_spef $views/tnr_top_$corner.spef
read_sdc $views/tnr_top_func.sdc
# The arrivals are the tree's own, without the SDC's 5% late and early derates, as the sign-off's
# port-skew figures are (u_regfile/g_channel[0].g_word[8].shadow[7]$_DFF_P_/CLK read 4.257 ns
# with them at ss_100C_1v60 on r22's views, and sign-off gives 4.058). Slews are not derated.
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# WALK
# A load pin passes the clock on if its cell is a buffer or inverter (A to X or Y) or a clock
# gate (CLK to GCLK). Every other load is a sink.
proc cell_output {pin} {
  set inst [get_cells -of_objects $pin]
  set master [get_property $inst ref_name]
  set port [get_property $pin lib_pin_name]
  if {[regexp {__(clkbuf|clkinv|clkinvlp|clkdlybuf4s\d+|buf|inv|dlygate4sd\d)_\d+$} $master] && $port eq "A"} {
    foreach out {X Y} {
      set pin [get_pins -quiet [get_full_name $inst]/$out]
      if {$pin ne ""} { return $pin }
    }
  }
  if {[regexp {__(sdlclkp|dlclkp)_\d+$} $master] && $port eq "CLK"} {
    return [get_pins [get_full_name $inst]/GCLK]
  }
  return ""
}

set nets {}
set sinks {}
foreach port_name {clk apb_pclk} {
  set queue [list [get_nets $port_name]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set name [get_full_name $net]
    if {[dict exists $nets $name]} continue
    set worst 0.0
    set worst_pin ""
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    foreach pin $loads {
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
      set out [cell_output $pin]
      if {$out ne ""} {
        set next [get_nets -quiet -of_objects $out]
        if {$next ni {"" NULL}} { lappend queue $next }
      } else {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {![regexp {__(diode|clkbuf|clkinv|clkinvlp|bufinv|buf|inv)_\d+$} $master]} {
          dict set sinks [get_full_name $pin] [list $port_name $name $pin]
        }
      }
    }
    # In farads.
    set cap [expr {[$net capacitance [sta::cmd_scene] max] * 1e15}]
    dict set nets $name [list $worst $worst_pin [llength $loads] $cap $port_name]
  }
}
if {[dict size $nets] < 100} {
  error "CLOCK-NET-SLEW FAIL walked only [dict size $nets] clock nets"
}

# Kind of a net, from the names that the flow gives the tree (flow/clock_*.tcl and the tree
# builder): the trailing number of a copy or level is dropped.
proc kind_of {name} {
  regsub -all {\d+} $name {N} kind
  regsub -all {\[N\]} $kind {[N]} kind
  return $kind
}

# REPORT
set rows {}
dict for {name entry} $nets {
  lappend rows [list $name {*}$entry]
}
set rows [lsort -real -decreasing -index 1 $rows]
puts "CLOCK-NET-SLEW $corner: [dict size $nets] clock nets, [dict size $sinks] sinks"
puts [format "%-48s %9s %9s %6s  %s" "slowest nets" "slew ns" "cap fF" loads "slowest load"]
foreach row [lrange $rows 0 [expr {$top - 1}]] {
  lassign $row name slew pin count cap
  puts [format "%-48s %9.3f %9.1f %6d  %s" $name $slew $cap $count $pin]
}
set kinds {}
foreach row $rows {
  set kind [kind_of [lindex $row 0]]
  if {![dict exists $kinds $kind]} {
    dict set kinds $kind [list $row 1]
  } else {
    dict set kinds $kind [list [lindex [dict get $kinds $kind] 0] [expr {[lindex [dict get $kinds $kind] 1] + 1}]]
  }
}
puts ""
puts [format "%-48s %6s %9s %9s  %s" "slowest net of each kind" nets "slew ns" "cap fF" net]
dict for {kind entry} $kinds {
  lassign $entry row count
  lassign $row name slew pin loads cap
  puts [format "%-48s %6d %9.3f %9.1f  %s" $kind $count $slew $cap $name]
}

# Clock pins of registers, latches and SRAMs behind each kind of tree net that feeds them
# directly; antenna diodes and the tree builder's dummy loads are left out.
set clk_arrivals {}
set by_kind {}
set unclocked {}
dict for {pin entry} $sinks {
  lassign $entry port net object
  set arrival [get_property $object arrival_max_rise]
  if {$arrival eq "" || abs($arrival) > 1e9} {
    lappend unclocked $pin
    continue
  }
  if {$port eq "clk"} { lappend clk_arrivals $arrival }
  set kind "$port [kind_of $net]"
  if {![dict exists $by_kind $kind]} {
    dict set by_kind $kind [list $arrival $pin $arrival $pin 1]
  } else {
    lassign [dict get $by_kind $kind] late late_pin early early_pin count
    if {$arrival > $late} { set late $arrival; set late_pin $pin }
    if {$arrival < $early} { set early $arrival; set early_pin $pin }
    dict set by_kind $kind [list $late $late_pin $early $early_pin [incr count]]
  }
}
set mean [expr {[tcl::mathop::+ {*}$clk_arrivals] / [llength $clk_arrivals]}]
set ordered [lsort -real -index 1 [lmap {pin entry} $sinks {
  if {[lindex $entry 0] ne "clk"} continue
  set arrival [get_property [lindex $entry 2] arrival_max_rise]
  if {$arrival eq "" || abs($arrival) > 1e9} continue
  list $pin $arrival [lindex $entry 1]
}]]
puts ""
puts [format "clk sinks %d, mean rising arrival %.3f ns" [llength $clk_arrivals] $mean]
puts "sinks without an arrival (held by case analysis or tied): [llength $unclocked][expr {[llength $unclocked] ? ", such as [lindex $unclocked 0]" : ""}]"
foreach {label rows} [list earliest [lrange $ordered 0 4] latest [lreverse [lrange $ordered end-4 end]]] {
  foreach row $rows {
    lassign $row pin arrival net
    puts [format "%-8s clk sink %8.3f ns (%+.3f from the mean)  %s on %s" $label $arrival [expr {$arrival - $mean}] $pin $net]
  }
}
if {[info exists ::env(CLOCK_NET_SLEW_PINS)]} {
  foreach pin $::env(CLOCK_NET_SLEW_PINS) {
    if {![dict exists $sinks $pin]} {
      error "CLOCK-NET-SLEW FAIL $pin is no clock sink"
    }
    lassign [dict get $sinks $pin] port net object
    set arrival [get_property $object arrival_max_rise]
    puts [format "asked    %s sink %8.3f ns (%+.3f from the clk mean)  %s on %s" $port $arrival [expr {$arrival - $mean}] $pin $net]
  }
}
puts [format "%-52s %6s %8s %8s  %s" "sinks by the kind of net that clocks them" sinks "latest" "earliest" "latest pin"]
foreach kind [lsort [dict keys $by_kind]] {
  lassign [dict get $by_kind $kind] late late_pin early early_pin count
  puts [format "%-52s %6d %8.3f %8.3f  %s" $kind $count $late $early $late_pin]
}
puts "CLOCK-NET-SLEW DONE $corner"
