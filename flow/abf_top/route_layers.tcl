# LAYER ADJUSTMENTS
# Room on Metal2 for pin access, which shortens detailed routing. Metal3 is
# the band's main horizontal layer at the arms' mouths, where only Metal5
# also runs across, and at half its tracks the mouths still overflowed after
# 39 extra iterations (7081640), so it keeps 70% of them.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15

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
