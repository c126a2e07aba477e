# Extraction rewrites the router's wires in memory, and detailed routing
# then stops on them (DRT-1010), so the routed top is extracted in a session
# of its own, ahead of each repair or ECO round. PARASITICS_DATABASE names the
# database, and the SPEF takes its name.
source $::env(SCRIPTS_DIR)/load.tcl
set database $::env(PARASITICS_DATABASE)
load_design $database 5_1_grt.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/[file rootname $database].spef
