# CONGESTION PICTURE
# The global router's usage map is drawn while its grid is still in memory.
if {[ord::openroad_gui_compiled]} {
  set picture $::env(REPORTS_DIR)/abf_lane_congestion.png
  gui::show "
    gui::fit
    gui::set_display_controls {*} visible false
    gui::set_display_controls {Instances/Macro} visible true
    gui::set_display_controls {Heat Maps/Routing Congestion} visible true
    gui::set_heatmap Routing ShowLegend 1
    save_image -resolution 2.5 $picture
  " false
}

# LEAF BALANCE ON GLOBAL ROUTES
# The channel branches were balanced on placement estimates, and once routed
# their nets, which run the length of a channel and round the strip ends, came
# out 0.05 to 0.3 ns later than the logic, the west mouths the most. The
# global routes show part of those detours, so the leaves are balanced again
# here, while a late stage can still move up its delay chain. Pads and moved stages
# are legalized and routed again in the same incremental pass.
source $::env(LANE_HOOKS)/clock_leaves.tcl
proc refresh_global_routes {} {
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
}
global_route -start_incremental
balance_leaves grt 4 0.75 0.1 0.0 refresh_global_routes
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_leaf_balance.rpt
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min
