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
# met1 carries the cell pins and met2 the pin escapes, so the global router keeps more of them free
# for the detailed router, and leaves met3 and met4 almost whole for the long nets.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

