# CLOCK ROOT
# The clk pin sits on the west edge, over a millimetre from the tree's first buffer, and the
# port's buf_4 gave that wire a slew of 2.1 ns at the slow corner. A strong buffer beside the pin
# drives the wire instead. The tree builder skips a clock net that already has a buffer, so this
# comes after the tree.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set core [$block getCoreArea]
set root_x [expr {([$core xMin] + 10 * $dbu) / double($dbu)}]
set root_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
insert_buffer -net clk -buffer_cell sky130_fd_sc_hd__clkbuf_16 -location [list $root_x $root_y] \
  -buffer_name clk_root_buffer -net_name clk_root

# apb_pclk enters on the north edge with the same distance to its first tree buffer, so it gets
# a root buffer beside its pin too (r16 had delay cells there that did the same).
set pin_box [[lindex [[$block findBTerm apb_pclk] getBPins] 0] getBBox]
set apb_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set apb_y [expr {([$core yMax] - 10 * $dbu) / double($dbu)}]
insert_buffer -net apb_pclk -buffer_cell sky130_fd_sc_hd__clkbuf_8 -location [list $apb_x $apb_y] \
  -buffer_name apb_pclk_root_buffer -net_name apb_pclk_root

# The static branch joins the root net beside the root buffer.
set branch [$block findInst static_branch]
if {$branch ne "NULL"} {
  set branch_input [$branch findITerm A]
  $branch_input disconnect
  foreach inst [$block getInsts] {
    if {[string match clk_root_buffer* [$inst getName]]} { set root_net [[$inst findITerm X] getNet] }
  }
  $branch_input connect $root_net
}
repair_clock_nets
detailed_placement
