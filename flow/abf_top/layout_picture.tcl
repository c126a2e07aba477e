# LAYOUT PICTURE
# The top with its lanes as abstracts, every layer and cell, fill cells and
# heat maps left out. A placement picture (TOP_PICTURE_CELLS set) shows the
# placement density map in place of the supply nets, because cells this small
# are not drawn at the whole die's scale and the grid hides the rest.
read_db $::env(TOP_ODB)
set grid_visible [expr { [info exists ::env(TOP_PICTURE_CELLS)] ? "false" : "true" }]
gui::show "
  gui::fit
  gui::set_display_controls {*} visible true
  gui::set_display_controls {Heat Maps/*} visible false
  gui::set_display_controls {Instances/Physical/Fill cell} visible false
  gui::set_display_controls {Misc/*} visible false
  gui::set_display_controls {Nets/Power} visible $grid_visible
  gui::set_display_controls {Nets/Ground} visible $grid_visible
  gui::set_display_controls {Heat Maps/Placement Density} visible [expr { !$grid_visible }]
  save_image -resolution 4 $::env(TOP_PICTURE)
" false
