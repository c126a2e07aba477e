# Extraction rewrites the router's wires in memory, and detailed routing
# then stops on them (DRT-1010), so the routed top is extracted in sessions
# of their own, ahead of each repair or ECO round. PARASITICS_DATABASE names
# the database, and the SPEFs take its name and the corner's.
#
# The kit's extraction rules hold one corner. Sign-off scales the extracted
# capacitance by 1.12 at slow and 0.88 at fast, and the top's repair on the
# nominal extraction read setup 1.15 ns better than sign-off on the final
# database of 67696a0. Each corner is therefore written as sign-off reads it,
# by extract_corner.tcl, the script of the views and of the lane's ECO, each
# in a session of its own: two corners extracted in one session gave another
# fast SPEF than a session of its own did (lane final database).
set database $::env(PARASITICS_DATABASE)
foreach corner {slow fast} {
  set ::env(VIEW_ODB) $::env(RESULTS_DIR)/$database
  set ::env(VIEW_CORNER) $corner
  set ::env(VIEW_RULES) $::env(RCX_RULES)
  set ::env(VIEW_SPEF) $::env(OBJECTS_DIR)/[file rootname $database]_$corner.spef
  exec $::env(OPENROAD_EXE) -no_splash -exit -threads $::env(NUM_CORES) \
    $::env(PROJECT_ROOT)/scripts/extract_corner.tcl >@ stdout 2>@ stderr
  puts "parasitics: $::env(VIEW_SPEF)"
}
