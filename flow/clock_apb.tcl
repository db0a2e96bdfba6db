# APB CLOCK ROOT DELAY
# In shift mode one source drives both clocks, and the small apb_pclk tree reached its flops 3.6 ns
# before the clk tree at the slow corner (r7), so 2,083 paths from the APB flops into the core
# missed hold. Delay cells beside the apb_pclk pin bring its mean arrival up to that of clk, one
# at a time, until it is within half a cell of it.
source flow/port_registers.tcl
set delay_cell sky130_fd_sc_hd__clkdlybuf4s50_1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_box [[lindex [[$block findBTerm apb_pclk] getBPins] 0] getBBox]
set core [$block getCoreArea]
set delay_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set delay_y [expr {([$core yMax] - 10 * $dbu) / double($dbu)}]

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

# TRIM
# One clkdlybuf4s50_1 moves the mean by about 2 ns at the slow corner, so the loop above can stop
# up to 1 ns short (r9: 0.79 ns on placement parasitics, and 1.35 ns once routed, with 511 shift
# hold misses). One more cell, of whichever size brings the two means nearest, closes the rest;
# it stays only if it does better than none.
set trim_cells {sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s25_1
  sky130_fd_sc_hd__clkdlybuf4s18_1 sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkbuf_1
  sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4}
estimate_parasitics -placement
set best [list [expr {abs([tnr_mean_arrival clk] - [tnr_mean_arrival apb_pclk])}] ""]
if {[lindex $best 0] > 0.1} {
  insert_buffer -net apb_pclk -buffer_cell [lindex $trim_cells 0] -location [list $delay_x $delay_y] \
    -buffer_name apb_pclk_trim -net_name apb_pclk_trim_net
  set trim ""
  foreach inst [$block getInsts] {
    if {[string match apb_pclk_trim* [$inst getName]]} { set trim $inst }
  }
  foreach cell $trim_cells {
    $trim swapMaster [[ord::get_db] findMaster $cell]
    estimate_parasitics -placement
    set offset [expr {abs([tnr_mean_arrival clk] - [tnr_mean_arrival apb_pclk])}]
    if {$offset < [lindex $best 0]} { set best [list $offset $cell] }
  }
  if {[lindex $best 1] eq ""} {
    set input_net [[$trim findITerm A] getNet]
    set output_net [[$trim findITerm X] getNet]
    foreach iterm [$output_net getITerms] {
      if {[$iterm getInst] eq $trim} continue
      $iterm disconnect
      $iterm connect $input_net
    }
    odb::dbInst_destroy $trim
    odb::dbNet_destroy $output_net
  } else {
    $trim swapMaster [[ord::get_db] findMaster [lindex $best 1]]
  }
}
estimate_parasitics -placement
puts [format "APB root trim: %s, clk mean %.3f ns, apb_pclk mean %.3f ns at the slow corner" \
  [expr {[lindex $best 1] eq "" ? "none" : [lindex $best 1]}] [tnr_mean_arrival clk] [tnr_mean_arrival apb_pclk]]
