# The first global routes of the top left about 40 gcell edges over the
# adjusted capacity, all with free tracks, most on M6 over and beside the
# macro stacks, where long feedthroughs run straight and need few vias.
# M6 is therefore derated less than the lower layers. Clock nets keep to
# M4 and above, whose resistance the tree was estimated with.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment M6 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
