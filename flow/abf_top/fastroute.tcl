# Metal1 to Metal4 stop at the SRAMs, so only Metal5 and TopMetal1 cross the
# arms' strips, and at 7081640 Metal5 held 160 of the 255 overflows at the
# arms' mouths with 36% of it used over the die. Metal4 and above keep more of
# their tracks for global routing.
set_global_routing_layer_adjustment Metal2-Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
