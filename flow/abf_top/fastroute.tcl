set_global_routing_layer_adjustment Metal2-Metal5 0.3
set_global_routing_layer_adjustment TopMetal1 0.3
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
