# ORIENTATION ECO: a one-off repair of the routed top built with the flow of
# 7fd0a4a (ECO, sizing and hold stages) and 2c93e1e (electrical stage). Its
# legalization undid resizes by putting cells back at their old places, but
# kept the orientation that the legalizer had given them in the row they
# had been moved to. 66 cells of 5_6_electrical.odb stood flipped in their
# rows, with VDD on the VSS rail, and the final report stopped (PSM-0069).
# legalize.tcl restores the orientation since then, so a new build needs no
# such repair; this script stays for the database that it mended.
#
# Each cell whose orientation does not suit its row takes the row's (R0 or
# MY in an R0 row, MX or R180 in an MX row, mirrored as it was), and the
# nets on its pins are routed again. ORIENT_DATABASE names the database in
# the results folder, written back in place. It runs in ORFS's 'run' target
# ahead of the trunk stage, since incremental detailed routing breaks the
# trunk's nets of twice the width (eco.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
set database $::env(ORIENT_DATABASE)
load_design $database 5_1_grt.sdc
source $::env(TOP_HOOKS)/route_layers.tcl
set block [ord::get_db_block]

set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
remove_fillers
global_route -start_incremental
set flipped {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  lassign [$inst getLocation] x y
  if {![dict exists $row_orient $y]} continue
  set row [dict get $row_orient $y]
  set orient [$inst getOrient]
  if {$row eq "R0" && $orient in {R0 MY}} continue
  if {$row eq "MX" && $orient in {MX R180}} continue
  set mirrored [expr {$orient in {MY R180}}]
  if {$row eq "R0"} {
    set new [expr {$mirrored ? "MY" : "R0"}]
  } else {
    set new [expr {$mirrored ? "R180" : "MX"}]
  }
  $inst setOrient $new
  $inst setLocation $x $y
  lappend flipped $inst
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}
puts "orient: [llength $flipped] cells set to their rows' orientation"
if {[llength $flipped] == 0} {
  error "orient: no cell is flipped, so this database needs no repair"
}
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_orient.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/5_orient_drc.rpt -verbose 1
for {set round 1} {$round <= 3} {incr round} {
  if {![repair_antennas]} break
  detailed_route -output_drc $::env(REPORTS_DIR)/5_orient_drc.rpt -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/orient_antennas.log
if {![design_is_routed]} {
  error "orient: unrouted nets are left"
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/$database
