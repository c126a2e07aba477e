# Routing and finishing settings of the top, included by config.mk
# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(TOP_HOOKS)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_HOOKS)/post_global_route.tcl
# Global routing repairs nothing. Its estimate reads setup about 0.6 ns worse
# than the extracted wires do, and on the seventh placement's tree its repair
# took 90 of the stage's 107 minutes and still ended at -0.835 ns on 1,974
# endpoints. The tree stage has repaired setup and hold on placement
# parasitics, and what is left is repaired on the routed, extracted top
# (route_repair.tcl, then eco.tcl).
export SKIP_INCREMENTAL_REPAIR = 1
# The earlier solver's seventh placement needed 45 extra iterations to clear
# its overflow, and 15 left 255 overflowing gcells at the arms' mouths on the
# wider spine. The stage's later incremental routes stop on any overflow
# (GRT-0116), so the first route gets 50.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 10 -verbose -allow_congestion

# Detailed routing is bounded, so that a run that stops converging still
# ends with its violations reported, and antenna repair reroutes twice at most.
export DETAILED_ROUTE_END_ITERATION = 24
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2

# FINISH
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
