source flow/legalize.tcl

# CLOCK NETS
# The tree builder gives clock nets a double-spacing rule. With it the global router blocked the
# table registers' gated nets (GRT-0273) and stopped on one of them during repair with a heap
# underflow (GRT-0183), so every clock net is routed with the default rule.
set released 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} continue
  $net setNonDefaultRule NULL
  incr released
}
puts "Non-default rule taken off $released clock nets"

# LAYER ADJUSTMENTS
# met1 carries the cell pins and met2 the pin escapes, so the global router keeps part of them free
# for the detailed router, and leaves met3 and met4 whole for the long nets.
# Up to r10 the adjustments were 0.45, 0.35, 0.1 and 0.1. The block then used 22% of the routing
# resources, but the gcells under the south-west corner of the LINE1 bank (x = 1,860 to 1,960 um,
# y = 1,160 to 1,320 um) overflowed, and the router's overflow iterations sent nets that crossed
# that corner round the register-file cluster: in r10, 124 nets had guides over 1 mm longer than
# their half-perimeter (up to 2.9 mm for 0.4 mm), and the detailed router followed them
# (u_regfile/net5293: 531 um of straight first guides, 2,474 um routed). Those nets were the
# worst slew and setup paths of sign-off, and the clock root net was among them.
# Trial a1 (r10 tree, first global route only): 0.3, 0.2, 0 and 0 took the nets over 1 mm longer
# from 114 to 23 (all but one of 69 to 150 pins), the guides from 3,388 to 3,126 mm, and the
# slow-corner setup at global route from -5.820 to -0.627 ns (TNS -53.4 to -4.2 ns, slew misses
# 859 to 353). A region adjustment over the corner alone (trial r1) did not converge faster.
set_global_routing_layer_adjustment met1 0.3
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met3 0.0
set_global_routing_layer_adjustment met4 0.0

