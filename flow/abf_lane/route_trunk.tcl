# The incremental routes of the repair can leave a clock net that has a rule
# of twice the width in pieces: LVS found clknet_0_clk_core open at
# delaybuf_173's pin after the repair, though no cell on that net had changed.
# The wires of every such net are therefore taken up after the repair, and
# those nets are routed again on their own.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

set block [ord::get_db_block]
set trunk 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] eq "NULL"} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  incr trunk
}
puts "route trunk: $trunk nets routed again"

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_trunk_drc.rpt -verbose 1
if {![design_is_routed]} {
  error "the trunk is not routed"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
