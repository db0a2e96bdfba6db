# CLOCK GATE BALANCE
# The tree builder balances the clock gates as one group, so the flops behind different gates
# arrived from 4.5 to 6.4 ns at the slow corner while the ungated flops arrived at 5.6 ns (run r6).
# A gate whose flops come early gets clock buffers in series ahead of its clock pin, one a pass,
# until its flops are within half a buffer delay of the ungated flops.
set balance_buffer sky130_fd_sc_hd__clkbuf_2
set balance_passes 12

proc tnr_gate_of {pin} {
  while 1 {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver eq ""} { return "" }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[regexp {__s?dlclkp_} $master]} { return [get_full_name $cell] }
    if {![regexp {__(clkbuf|buf)_\d+$} $master]} { return "" }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
}

proc tnr_mean {values} {
  set total 0.0
  foreach value $values { set total [expr {$total + $value}] }
  return [expr {$total / [llength $values]}]
}

# The flops behind each gate, and the ungated ones, found once.
set flops_by_gate {}
foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
  if {[string match *u_macro* [get_full_name $pin]]} continue
  set gate [tnr_gate_of $pin]
  dict lappend flops_by_gate [expr {$gate eq "" ? "ungated" : $gate}] $pin
}

set inserted 0
set step 0.25
set previous {}
for {set pass 1} {$pass <= $balance_passes} {incr pass} {
  estimate_parasitics -placement
  set target [tnr_mean [lmap pin [dict get $flops_by_gate ungated] {get_property $pin arrival_max_rise}]]
  set late {}
  foreach {gate pins} $flops_by_gate {
    if {$gate eq "ungated"} continue
    set mean [tnr_mean [lmap pin $pins {get_property $pin arrival_max_rise}]]
    dict set late $gate $mean
  }
  # The buffer delay is measured on the gates delayed in the pass before.
  set shifts [lmap {gate mean} $previous {expr {[dict get $late $gate] - $mean}}]
  if {[llength $shifts] > 0} {
    set step [tnr_mean $shifts]
  }
  set previous {}
  set moved 0
  foreach {gate mean} $late {
    if {$target - $mean < 0.5 * $step} continue
    set clock_pin [get_pins $gate/CLK]
    set inst [sta::sta_to_db_inst [get_cells $gate]]
    lassign [$inst getLocation] x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    insert_buffer -buffer_cell $balance_buffer -load_pins $clock_pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clock_balance_buffer -net_name clock_balance_net
    dict set previous $gate $mean
    incr moved
  }
  set spread [expr {[tcl::mathfunc::max {*}[dict values $late]] - [tcl::mathfunc::min {*}[dict values $late]]}]
  puts [format "Clock balance pass %d: ungated flops at %.3f ns, gate means spread %.3f ns, step %.3f ns, %d gates delayed" \
    $pass $target $spread $step $moved]
  incr inserted $moved
  if {$moved == 0} break
}
puts "Clock balance: $inserted buffers ahead of clock gates"
