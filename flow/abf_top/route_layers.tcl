# LAYER ADJUSTMENTS
# Global routing keeps part of each layer's tracks for pin access. At 65% of
# Metal2, 30% of Metal3 and 15% above (67696a0) it converged only by detours
# through the spine: 345 nets got a route box over 200 um larger than their
# pins' box, one collector net 1,882 um of wire for 253 um of distance, and
# those nets gave the final top most of its slew and setup misses. On the same
# tree (4_cts.odb of 67696a0), 45%, 20% and 10% converged after 9 extra
# iterations instead of 21, with 59 such nets (the worst 476 um over its box
# instead of 1,260 um) and 5% less wire; 30%, 15% and 5% left 7.
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4-TopMetal1 0.1

# CLOCK LAYERS
# Global routing holds every clock net above the leaves to one layer range.
# Held to Metal4 and Metal5, a gate's branch on the first routed pass ran
# 1,729 um for 476 um of distance, so that range is the signals' own, and the
# trunk, the nets with the clock_trunk rule, is routed again on Metal4 and
# Metal5 alone once everything is routed (::route_trunk).
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

proc ::route_trunk {} {
  set trunk [lmap net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne "clock_trunk"} continue
    $net getName
  }]
  set_routing_layers -signal Metal4-Metal5 -clock Metal4-Metal5
  set_nets_to_route $trunk
  global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_trunk.rpt
  set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
  puts "trunk layers: [llength $trunk] trunk nets routed again on Metal4 and Metal5"
}
