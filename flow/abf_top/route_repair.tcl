# Every repair before this step works on estimated wires, and global routing
# repairs nothing. The routed top is therefore repaired on extracted
# parasitics, and only the nets that the repair touched are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(TOP_HOOKS)/route_layers.tcl

# The routed wires are known now, so repair aims at the limits themselves
# less a small margin. The stages before keep 20% for their estimates.
set ::env(SLEW_MARGIN) 5
set ::env(CAP_MARGIN) 5
set ::env(TNS_END_PERCENT) 100

source $::env(TOP_HOOKS)/eco_nets.tcl

# BEFORE
set block [ord::get_db_block]
set before [::cell_places $block]
set terminals [::net_terminals $block]
global_route -start_incremental
read_spef -corner slow $::env(OBJECTS_DIR)/5_2_route_slow.spef
read_spef -corner fast $::env(OBJECTS_DIR)/5_2_route_fast.spef
report_tns
report_wns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# REPAIR
# Setup only: hold is mended by the ECO stage and again by the hold stage.
# Hold buffers added here gather at the bank SRAMs' address inputs in the
# spine's corners, where the reroute below has the least room.
::hold_clock_nets $block 1
repair_design_helper
repair_timing_helper -setup
::hold_clock_nets $block 0

# LEGALIZE
# Only new and resized cells move, so that the nets of every unchanged cell
# keep their wires.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# NETS TO ROUTE AGAIN
puts "route repair: [::reroute_changed_nets $block $before $terminals] nets routed again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_route_repair.rpt

# ROUTE AGAIN
# Each pass writes its violations, so that a reroute that converges slowly
# shows where they gather while it runs
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_repair_drc.rpt -drc_report_iter_step 1 -verbose 1
if {[repair_antennas]} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_repair_drc.rpt -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/route_repair_antennas.log
if {![design_is_routed]} {
  error "route repair left unrouted nets"
}
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
