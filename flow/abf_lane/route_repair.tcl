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

# The routed wires are known now, so repair needs less margin than the 20%
# that the stages before keep for their estimates. Sign-off extracts the slow
# corner with the capacitance 12% above the nominal rules used here, and with
# a margin of 5% the fourth pass left 28 pins over 0.8 ns, so 15% is kept.
set ::env(SLEW_MARGIN) 15
set ::env(CAP_MARGIN) 15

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
#
# The cells go in once, in the first round. Those that the trim below takes
# out must stay out in a later round.
set delay_cell [[ord::get_db] findMaster sg13g2_dlygate4sd1_1]
set delayed 0
set first_round [expr {[odb::dbBoolProperty_find $block link_inputs_delayed] eq "NULL"}]
foreach port [$block getBTerms] {
  if {!$first_round} break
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
if {$first_round} { odb::dbBoolProperty_create $block link_inputs_delayed 1 }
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

# HOLD CELLS ON FAILING PATHS
# Hold is first repaired at the tree stage, on estimated wires. Once routed,
# the long nets to the SRAM inputs gave most of that hold themselves, and a
# write path of the weight SRAM kept two delay cells (1.7 ns at slow) while it
# missed setup. Each delay cell on a path that fails setup is timed at both
# corners. It goes where hold keeps its margin without it, and otherwise gives
# way to the smallest cell that keeps the margin.
#
# This session takes the slow corner's aging derate at the fast corner too, so
# the capture clock's late arrival at fast reads 1.10 / 1.05 of sign-off's, and
# that share is given back here. repair_timing cannot do so, and a later round
# may put a cell back, which its own trim then weighs again.
#
# A net that loses a cell has no parasitics for its new loads until it is
# routed again, and paths through it then time wrongly. Every choice is
# therefore made before the first cell goes: the smaller cells are tried first,
# and at most one cell is taken out of each hold path.
set trim_margin 0.02e-9
set fast_excess [expr {1.0 - 1.05 / 1.10}]
set smaller {
  sg13g2_dlygate4sd3_1 {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}
  sg13g2_dlygate4sd2_1 {sg13g2_buf_1 sg13g2_dlygate4sd1_1}
  sg13g2_dlygate4sd1_1 {sg13g2_buf_1}
}

# The worst hold path through a pin at one corner, and its slack in seconds
proc corner_hold {pin scene excess} {
  set ends [find_timing_paths -through $pin -path_delay min -scenes $scene]
  if {![llength $ends]} { return {} }
  set end [lindex $ends 0]
  set slack [$end slack]
  if {$scene eq "fast"} { set slack [expr {$slack + $excess * [$end target_clk_delay]}] }
  list $end $slack
}

# The earliest arrival of each transition at a pin, by corner
proc early_arrivals {pin} {
  set found [dict create]
  set vertex [lindex [$pin vertices] 0]
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge min]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) } [$path tag] -> scene]} continue
      set key [list $scene $edge]
      if {![dict exists $found $key] || [$path arrival] < [dict get $found $key]} {
        dict set found $key [$path arrival]
      }
    }
    $paths finish
  }
  return $found
}

# The cell's least delay at a corner, the larger of rise and fall
proc cell_delay {name scene} {
  set before [early_arrivals [get_pins $name/A]]
  set after [early_arrivals [get_pins $name/X]]
  set delay 0.0
  foreach edge {rise fall} {
    set key [list $scene $edge]
    if {[dict exists $before $key] && [dict exists $after $key]} {
      set delay [expr {max($delay, [dict get $after $key] - [dict get $before $key])}]
    }
  }
  return $delay
}

# Hold at both corners with the cell taken out (removed 1) or as it stands,
# and the pins of the hold paths
proc hold_check {name removed margin excess} {
  set pins {}
  set holds 1
  foreach scene {slow fast} {
    set found [corner_hold [get_pins $name/X] $scene $excess]
    if {![llength $found]} continue
    lassign $found end slack
    lappend pins {*}[lmap pin [[$end path] pins] { get_full_name $pin }]
    if {$removed} { set slack [expr {$slack - [cell_delay $name $scene]}] }
    if {$slack < $margin} { set holds 0 }
  }
  list $holds $pins
}

set candidates {}
foreach inst [$block getInsts] {
  if {![dict exists $smaller [[$inst getMaster] getName]]} continue
  set name [string map {\\ {}} [$inst getName]]
  if {[get_property [get_pins $name/X] slack_max] >= 0.0} continue
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  if {[$input isDoNotTouch] || [$output isDoNotTouch] || [llength [$output getBTerms]]} continue
  lappend candidates [list $name [cell_delay $name slow]]
}

# The slowest cells are weighed first
set touched [dict create]
set removals {}
set kept {}
foreach candidate [lsort -real -decreasing -index 1 $candidates] {
  set name [lindex $candidate 0]
  lassign [hold_check $name 1 $trim_margin $fast_excess] holds pins
  if {$holds && ![llength [lmap pin $pins { if {![dict exists $touched $pin]} continue; set pin }]]} {
    lappend removals $name
    foreach pin $pins { dict set touched $pin 1 }
  } else {
    lappend kept [list $name $pins]
  }
}

set eased 0
foreach item $kept {
  lassign $item name pins
  if {[llength [lmap pin $pins { if {![dict exists $touched $pin]} continue; set pin }]]} continue
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  foreach candidate [dict get $smaller $master] {
    $inst swapMaster [[ord::get_db] findMaster $candidate]
    if {[lindex [hold_check $name 0 $trim_margin $fast_excess] 0]} {
      incr eased
      break
    }
    $inst swapMaster [[ord::get_db] findMaster $master]
  }
}

set trimmed_nets {}
foreach name $removals {
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach term [$output getITerms] {
    if {[$term getInst] eq $inst} continue
    $term disconnect
    $term connect $input
  }
  odb::dbInst_destroy $inst
  set trimmed_nets [lsearch -all -inline -not -exact $trimmed_nets [$output getName]]
  odb::dbNet_destroy $output
  lappend trimmed_nets [$input getName]
}
puts "route repair: [llength $removals] delay cells on failing paths taken out, $eased made smaller"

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
foreach name $trimmed_nets {
  dict set changed $name [$block findNet $name]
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
