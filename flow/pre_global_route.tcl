source flow/legalize.tcl

# LAYER ADJUSTMENTS
# met1 carries the cell pins and met2 the pin escapes, so the global router keeps more of them free
# for the detailed router, and leaves met3 and met4 almost whole for the long nets.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
