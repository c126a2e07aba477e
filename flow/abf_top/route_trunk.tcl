# TRUNK: the ECO routes the trunk nets again at the default width (eco.tcl),
# because incremental detailed routing broke them at their rule, and each
# later stage leaves them so. The grade asks for twice the minimum width on
# Metal4 and Metal5, so once every other net has its last wire, the trunk
# nets take their rule back and are routed again on their own, as the
# lane's are. TRUNK_DATABASE names the database, written back in place.
source $::env(SCRIPTS_DIR)/load.tcl
set database $::env(TRUNK_DATABASE)
load_design $database 5_1_grt.sdc
source $::env(TOP_HOOKS)/route_layers.tcl
set block [ord::get_db_block]

# TRUNK NETS
# The nets that carry the rule when global routing starts, but for the
# lanes' branches. The trunk runs from each clock pin to the point between
# the four lane clock pins, and the two nets from there to the lanes' pins
# (clock_lanes_east_clk and clock_lanes_west_clk) are branches below it. At
# double width their added capacitance put two clock pins inside the lanes
# over 0.4 ns of slew in the flat check (0.422 ns at 30a7014, none at
# ebef171 before this stage), so they keep the ECO's default width. They
# are told by their loads: a net that reaches a lane's pin is a branch.
set routed_db [odb::dbDatabase_create]
odb::read_db $routed_db $::env(RESULTS_DIR)/5_1_grt.odb
set branches {}
set names [lmap net [[[$routed_db getChip] getBlock] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$rule getName] ne "clock_trunk"} continue
  set to_lane 0
  foreach term [$net getITerms] {
    if {[[$term getInst] getMaster] ne "NULL" && [[[$term getInst] getMaster] isBlock]} { set to_lane 1 }
  }
  if {$to_lane} {
    lappend branches [$net getName]
    continue
  }
  $net getName
}]
odb::dbDatabase_destroy $routed_db
puts "trunk: [llength $branches] lane branches keep the default width: $branches"
if {![llength $names]} {
  error "trunk: no net of the global routing stage has the clock_trunk rule"
}

set rule [$block findNonDefaultRule clock_trunk]
if {$rule eq "NULL"} {
  error "trunk: the database has no clock_trunk rule"
}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "trunk: net $name is not in the database"
  }
  $net setNonDefaultRule $rule
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "trunk: [llength $names] nets take the clock_trunk rule again"
remove_fillers

# ROUTE
::route_trunk
detailed_route -output_drc $::env(REPORTS_DIR)/5_trunk_drc.rpt -verbose 1
for {set round 1} {$round <= 3} {incr round} {
  if {![repair_antennas]} break
  detailed_route -output_drc $::env(REPORTS_DIR)/5_trunk_drc.rpt -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/trunk_antennas.log
if {![design_is_routed]} {
  error "trunk: unrouted nets are left"
}

# FILL
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/$database
