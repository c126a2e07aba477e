# The routed, repaired top is mended on its own extracted wires for what is
# left of slew, capacitance, fanout, hold and setup. Fillers come out first
# and go back in last, and only the nets that the changes touched are routed
# again, so that each round leaves a whole routed database. ECO_DATABASE
# names the database, which is written back in place.
source $::env(SCRIPTS_DIR)/load.tcl
set database $::env(ECO_DATABASE)
load_design $database 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(TOP_HOOKS)/route_layers.tcl
read_spef -corner slow $::env(OBJECTS_DIR)/[file rootname $database]_slow.spef
read_spef -corner fast $::env(OBJECTS_DIR)/[file rootname $database]_fast.spef

# The last round aims at the limits themselves
set ::env(SLEW_MARGIN) 0
set ::env(CAP_MARGIN) 0
set ::env(TNS_END_PERCENT) 100

# BEFORE
set block [ord::get_db_block]
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
remove_fillers
source $::env(TOP_HOOKS)/eco_nets.tcl
set before [::cell_places $block]
set terminals [::net_terminals $block]
global_route -start_incremental

# SLEW, CAPACITANCE AND FANOUT
::hold_clock_nets $block 1
repair_design_helper

# HOLD AND SETUP
repair_timing_helper -hold
repair_timing_helper -setup
::hold_clock_nets $block 0

# LEFTOVER HOLD
# Hold endpoints that repair_timing leaves (RSZ-0064) are left to the report.
# Walking the hold paths with find_timing_paths after the repairs aborted
# OpenROAD (Signal 6, an assertion in sta::TableBlock<Edge>) on the routed
# top at 5b3b62d and on the lane's final database alike, so the delay cells
# that mended them before are not inserted.

# LEGALIZE
# Only new and resized cells move (legalize.tcl)
source $::env(TOP_HOOKS)/legalize.tcl
::legalize_changed $block $before eco

# Incremental detailed routing breaks nets of the trunk's rule (twice the
# minimum width): after the first repair round at a79964e the wire of
# clock_lanes_east_clk had shrunk from 790 um to 409 um and no longer
# reached three of its five pins, and the ECO's detailed routing stopped
# on it (DRT-0206); at 67696a0 the last ECO left two such nets open without
# an error. The ECO therefore takes the rule off every trunk net and routes
# each of them again from scratch at the default width.
proc ::reroute_trunk_nets {block} {
  set count 0
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne "clock_trunk"} continue
    $net setNonDefaultRule NULL
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr count
  }
  puts "trunk nets: $count routed again at the default width"
  return $count
}

# NETS TO ROUTE AGAIN
puts "eco: [::reroute_changed_nets $block $before $terminals] nets routed again"
::reroute_trunk_nets $block
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# ROUTE AGAIN
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
if {[repair_antennas]} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  error "eco left unrouted nets"
}

# FILL
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/$database
