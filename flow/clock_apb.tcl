# APB CLOCK ROOT DELAY
# In shift mode one source drives both clocks, and the small apb_pclk tree reached its flops 3.6 ns
# before the clk tree at the slow corner (r7), so 2,083 paths from the APB flops into the core
# missed hold. Delay cells beside the apb_pclk pin bring its mean arrival up to that of clk, one
# at a time, until it is within half a cell of it.
set delay_cell sky130_fd_sc_hd__clkdlybuf4s50_1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_box [[lindex [[$block findBTerm apb_pclk] getBPins] 0] getBBox]
set core [$block getCoreArea]
set delay_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set delay_y [expr {([$core yMax] - 10 * $dbu) / double($dbu)}]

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

set inserted 0
set step 0.0
while {$inserted < 8} {
  estimate_parasitics -placement
  set core_mean [tnr_mean_arrival clk]
  set apb_mean [tnr_mean_arrival apb_pclk]
  puts [format "APB root delay: %d cells, clk mean %.3f ns, apb_pclk mean %.3f ns at the slow corner" \
    $inserted $core_mean $apb_mean]
  if {$core_mean - $apb_mean <= $step / 2.0} break
  insert_buffer -net apb_pclk -buffer_cell $delay_cell -location [list $delay_x $delay_y] \
    -buffer_name apb_pclk_delay
  if {$inserted == 0} {
    estimate_parasitics -placement
    set step [expr {[tnr_mean_arrival apb_pclk] - $apb_mean}]
  }
  incr inserted
}
