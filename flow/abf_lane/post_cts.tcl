# Port budgets count from the mean clock arrival, which is known only now that
# the tree is built.
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)

repair_timing_helper
detailed_placement
check_placement -verbose
