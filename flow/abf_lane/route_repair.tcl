# Every repair before this step works on estimated wires. On the routed lane,
# slews, SRAM input loads and hold moved once the wires were real, so the
# routed database is repaired once more on extracted parasitics, and only the
# nets that the repair touched are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)

# The routed wires are known now, so repair aims at the limits themselves
# less a small margin. The stages before keep 20% for their estimates.
set ::env(SLEW_MARGIN) 5
set ::env(CAP_MARGIN) 5

# Few endpoints fail by now, so repair works on all of them
set ::env(TNS_END_PERCENT) 100

proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $places
}

# BEFORE
set block [ord::get_db_block]
set before [cell_places $block]
global_route -start_incremental

# HOLD AT THE INPUTS
# Each link input drives its port register with nothing between, and timing
# repair puts no hold buffer on a net driven by a port (insert_buffer crashes
# on one). The first routed lane missed hold there by up to 0.11 ns, against
# the mean clock arrival, so every link input gets a delay cell in front of
# its loads. The link leaves 1.0 ns inside the lane, which the cell fits in.
set delay_cell [[ord::get_db] findMaster sg13g2_dlygate4sd1_1]
set delayed 0
foreach port [$block getBTerms] {
  if {![regexp {^(rx_(valid|last|data|type)|tx_ready)} [$port getName]]} continue
  set net [$port getNet]
  set name [regsub -all {\W} [$port getName] _]
  if {[$block findInst ${name}_hold] ne "NULL"} continue
  set loads [lmap term [$net getITerms] {
    if {![$term isInputSignal] || [string match sg13g2_antenna* [[[$term getInst] getMaster] getName]]} continue
    set term
  }]
  if {![llength $loads]} continue
  set cell [odb::dbInst_create $block $delay_cell ${name}_hold]
  set delayed_net [odb::dbNet_create $block ${name}_held]
  foreach term $loads {
    $term disconnect
    $term connect $delayed_net
  }
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $delayed_net
  lassign [[lindex $loads 0] getAvgXY] ok x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  incr delayed
}
puts "route repair: $delayed link inputs delayed for hold"

# SCAN MODE
# scan_mode is held by case analysis, so repair leaves its net alone, and it
# reaches more reset stages than the fanout limit of 8 allows. Each group of
# up to 8 loads, taken along the lane's height, gets a buffer of its own.
set scan_mode [[$block findBTerm scan_mode] getNet]
set loads [lmap term [$scan_mode getITerms] { if {![$term isInputSignal]} continue; set term }]
if {[llength $loads] > 8} {
  set loads [lsort -command [list apply {{a b} {
    expr {[lindex [$a getAvgXY] 2] - [lindex [$b getAvgXY] 2]}
  }}] $loads]
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    set index [expr {$first / 8}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] scan_mode_buffer$index]
    set net [odb::dbNet_create $block scan_mode_$index]
    [$buffer findITerm A] connect $scan_mode
    [$buffer findITerm X] connect $net
    set group [lrange $loads $first [expr {$first + 7}]]
    foreach term $group {
      $term disconnect
      $term connect $net
    }
    lassign [[lindex $group 0] getAvgXY] ok x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}

read_spef $::env(OBJECTS_DIR)/5_2_route.spef

# Where a delayed link input now misses setup and has hold to spare, its delay
# cell gives way to a plain buffer, about 0.13 ns faster at the slow corner.
set slack [dict create]
foreach port [get_ports {rx_* tx_ready}] {
  dict set slack [get_full_name $port] [list [get_property $port slack_max] [get_property $port slack_min]]
}
set eased 0
foreach inst [$block getInsts] {
  if {![string match *_hold [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_dlygate4sd1_1"} continue
  set port [lindex [[[$inst findITerm A] getNet] getBTerms] 0]
  if {$port eq "" || ![dict exists $slack [$port getName]]} continue
  lassign [dict get $slack [$port getName]] setup hold
  if {$setup < 0.0 && $hold > 0.05} {
    $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_1]
    incr eased
  }
}
puts "route repair: $eased link input delays eased for setup"

# CLOCK LEAVES
# The tree was balanced on estimated wires, and the routed leaves move by up
# to a few tenths of a nanosecond, so they are balanced again on extracted ones.
source $::env(LANE_HOOKS)/clock_leaves.tcl
balance_leaves route 5 0.75 0.1 0.0 {}

report_tns
report_wns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# REPAIR
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose

# NETS TO ROUTE AGAIN
# A net is routed again when a cell on it is new, resized or moved.
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set changed [$net getName] $net
  }
}
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "route repair: [dict size $changed] nets routed again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_route_repair.rpt

# ROUTE AGAIN
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_repair_drc.rpt -verbose 1
if {[repair_antennas]} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_repair_drc.rpt -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/route_repair_antennas.log
if {![design_is_routed]} {
  error "route repair left unrouted nets"
}
global_connect

# AFTER
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_tns
report_wns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
