# Extraction rewrites the router's wires in memory, and detailed routing
# then stops on them (DRT-1010), so the routed lane is extracted in a session
# of its own, ahead of the repair.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/5_2_route.spef
