# Routing and finishing settings of the top, included by config.mk
# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(TOP_HOOKS)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_HOOKS)/post_global_route.tcl

# FINISH
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
