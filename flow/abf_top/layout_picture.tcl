# LAYOUT PICTURE
# The top with its lanes as abstracts, every layer and cell, fill cells and
# heat maps left out.
read_db $::env(TOP_ODB)
gui::show "
  gui::fit
  gui::set_display_controls {*} visible true
  gui::set_display_controls {Heat Maps/*} visible false
  gui::set_display_controls {Instances/Physical/Fill cell} visible false
  gui::set_display_controls {Misc/*} visible false
  save_image -resolution 4 $::env(TOP_PICTURE)
" false
