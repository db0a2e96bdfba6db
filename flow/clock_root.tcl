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
repair_clock_nets
detailed_placement
