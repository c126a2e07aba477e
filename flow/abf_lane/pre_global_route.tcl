# Room on Metal2 and Metal3 for pin access, which shortens detailed routing.
# Metal3 gives up 40% of its tracks, not half: every read and write net of an
# upper SRAM runs along its channel to the channel's ends, and with half given
# up the route after timing repair overflowed by one track in four cells there
# (GRT-0232).
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# CLOCK TRUNK
# Every inner net of the tree, the trunk included, is routed on Metal4 and
# Metal5. The nets to the registers stay on the signal layers.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# REPAIR EFFORT
# Repair after global routing is slow, and a path that placement and the tree
# left far from closing will not close here, so only the worst 5% of the
# failing endpoints are worked on.
set ::env(TNS_END_PERCENT) 5
