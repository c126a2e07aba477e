# LAYOUT PICTURE
# Every layer, net and cell of the final lane, with fill cells and heat maps
# left out.
read_db $::env(LANE_ODB)
gui::show "
  gui::fit
  gui::set_display_controls {*} visible true
  gui::set_display_controls {Heat Maps/*} visible false
  gui::set_display_controls {Instances/Physical/Fill cell} visible false
  gui::set_display_controls {Misc/*} visible false
  save_image -resolution 2.5 $::env(LANE_PICTURE)
" false
