# HOLD: the last stage on the routed top first clocks the capturing
# registers of the worst setup paths later where their other paths leave
# room (skew.tcl), then mends hold on the extracted wires of the sizing
# stage's result. Every reroute changes the wires of the nets it
# touches: the first full run of the sizing stage rerouted an SRAM data net
# shorter (220 to 194 fF), and sign-off then read hold at slow 0.069 ns
# short there. Each SPEF of HOLD_DATABASE (route_parasitics.tcl) is read,
# hold is repaired at both corners without giving up setup, and only the
# nets of new, resized or moved cells are routed again. The database is
# written back in place.
source $::env(SCRIPTS_DIR)/load.tcl
set database $::env(HOLD_DATABASE)
set stem [file rootname $database]
load_design $database 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(TOP_HOOKS)/route_layers.tcl
read_spef -corner slow $::env(OBJECTS_DIR)/${stem}_slow.spef
read_spef -corner fast $::env(OBJECTS_DIR)/${stem}_fast.spef
source $::env(TOP_HOOKS)/eco_nets.tcl
source $::env(TOP_HOOKS)/skew.tcl
set block [ord::get_db_block]

proc ::hold_report {label} {
  puts "hold $label"
  report_tns
  report_wns
  report_worst_slack -max
  report_worst_slack -min
}
::hold_report BEFORE

remove_fillers
set before [::cell_places $block]
set terminals [::net_terminals $block]
global_route -start_incremental

# USEFUL SKEW
# Before the clock nets are held, since a held net takes no buffer
::useful_skew $block
::hold_report SKEW

# HOLD
# The flow's timing read hold about 0.03 ns better than sign-off on the
# sizing stage's first result, so the repair aims 0.05 ns above zero.
::hold_clock_nets $block 1
repair_timing -hold -hold_margin 0.05 -setup_margin 0 -verbose
::hold_clock_nets $block 0
::hold_report AFTER

# LEGALIZE
# Only new and resized cells move (legalize.tcl)
source $::env(TOP_HOOKS)/legalize.tcl
::legalize_changed $block $before hold

# ROUTE AGAIN
set changed [::reroute_changed_nets $block $before $terminals]
puts "hold: $changed nets routed again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_hold.rpt
if {$changed > 0} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_hold_drc.rpt -verbose 1
  for {set round 1} {$round <= 3} {incr round} {
    if {![repair_antennas]} break
    detailed_route -output_drc $::env(REPORTS_DIR)/5_hold_drc.rpt -verbose 1
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/hold_antennas.log
if {![design_is_routed]} {
  error "hold: unrouted nets are left"
}

# FILL
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/$database
