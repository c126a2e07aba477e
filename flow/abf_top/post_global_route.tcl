# CONGESTION PICTURE
# The global router's usage map is drawn while its grid is still in memory.
if {[ord::openroad_gui_compiled]} {
  set picture $::env(REPORTS_DIR)/abf_top_congestion.png
  gui::show "
    gui::fit
    gui::set_display_controls {*} visible false
    gui::set_display_controls {Instances/Macro} visible true
    gui::set_display_controls {Heat Maps/Routing Congestion} visible true
    gui::set_heatmap Routing ShowLegend 1
    save_image -resolution 8 $picture
  " false
}

# TRUNK LAYERS
# The map above is of the whole routing. The trunk's second pass routes only
# its own nets.
::route_trunk
global_connect
