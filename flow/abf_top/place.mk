# Placement settings of the top, included by config.mk
# PLACEMENT
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_HOOKS)/scan_stitch.tcl
export POST_RESIZE_TCL = $(TOP_HOOKS)/post_resize.tcl
export PRE_IO_PLACEMENT_TCL = $(TOP_HOOKS)/pins.tcl
export IO_PLACER_V = Metal4
export IO_PLACER_H = Metal3
