source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)

# The flow's own extraction is nominal, and the repair after routing read the
# weight SRAM's write path as passing while sign-off, with the capacitance
# 12% heavier at slow, failed it. Each corner is therefore read from its own
# SPEF, scaled as sign-off scales it (extract_corner.tcl).
read_spef -corner slow $::env(OBJECTS_DIR)/5_2_route_slow.spef
read_spef -corner fast $::env(OBJECTS_DIR)/5_2_route_fast.spef

# Every edit below swaps a master and keeps its nets, so the extracted wires
# stay valid for the edits that follow. Hold is judged in this session, which
# takes the slow corner's aging derate at the fast corner too, so hold at fast
# reads a little worse than sign-off's.
set hold_margin 0.03
set slew_target 0.76
set block [ord::get_db_block]

# Worst slack at one corner, in ns, of every path or of those through a pin
proc worst_slack {delay scene args} {
  set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack {*}$args] 0]
  if {$path eq ""} { return 1e3 }
  expr {[$path slack] * 1e9}
}

# Worst slew in ns at the loads of a cell's output
proc net_slew {inst output} {
  set worst 0.0
  foreach term [[[$inst findITerm $output] getNet] getITerms] {
    if {![$term isInputSignal]} continue
    set pin [get_pins [string map {\\ {}} [[$term getInst] getName]]/[[$term getMTerm] getName]]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Figures by which an edit of one cell is kept or undone
proc weigh {inst output} {
  set pin [get_pins [string map {\\ {}} [$inst getName]]/$output]
  dict create \
    tns [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
    wns [worst_slack max slow] \
    hold_slow [worst_slack min slow -through $pin] \
    hold_fast [worst_slack min fast -through $pin] \
    violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}] \
    slew [net_slew $inst $output]
}

# Hold may fall to the margin, and where it is under the margin already, it
# may not fall at all
proc hold_kept {before after} {
  foreach key {hold_slow hold_fast} {
    set floor [expr {min($::hold_margin, [dict get $before $key] - 0.001)}]
    if {[dict get $after $key] < $floor} { return 0 }
  }
  expr {[dict get $after violations] <= [dict get $before violations]}
}

# The stronger drives of a cell's family that may be used
proc family {master} {
  if {![regexp {^(.*)_\d+$} $master -> base]} { return {} }
  set found {}
  foreach library [[ord::get_db] getLibs] {
    foreach cell [$library getMasters] {
      set cell_name [$cell getName]
      if {$cell_name eq $master || ![regexp "^${base}_\\d+\$" $cell_name]} continue
      if {[$cell getWidth] < [[[ord::get_db] findMaster $master] getWidth]} continue
      if {[llength [lmap pattern $::env(DONT_USE_CELLS) { if {![string match $pattern $cell_name]} continue; set pattern }]]} continue
      lappend found $cell_name
    }
  }
  return $found
}

# Each candidate master is timed in place, and the cell keeps the one that
# scores best, or its own. The score is a gain in ns, and setup scores the
# total negative slack, slew the worst slew on the driven net.
proc try_masters {inst output candidates score} {
  set own [[$inst getMaster] getName]
  set before [weigh $inst $output]
  set best $own
  set best_gain 0.005
  foreach candidate $candidates {
    $inst swapMaster [[ord::get_db] findMaster $candidate]
    set after [weigh $inst $output]
    if {$score eq "slew"} {
      set gain [expr {[dict get $before slew] - [dict get $after slew]}]
      set setup_kept [expr {[dict get $after tns] >= [dict get $before tns] - 0.001}]
    } else {
      set gain [expr {[dict get $after tns] - [dict get $before tns]}]
      set setup_kept [expr {[dict get $after wns] >= [dict get $before wns] - 0.001}]
    }
    if {$setup_kept && [hold_kept $before $after] && $gain > $best_gain} {
      set best $candidate
      set best_gain $gain
    }
  }
  $inst swapMaster [[ord::get_db] findMaster $best]
  if {$best ne $own} {
    puts [format "eco: %s %s -> %s, %s gain %.3f ns" [$inst getName] $own $best $score $best_gain]
  }
  expr {$best ne $own}
}

# BEFORE
report_tns
report_wns
foreach scene {slow fast} {
  puts [format "eco: %s setup %.3f ns, hold %.3f ns" $scene [worst_slack max $scene] [worst_slack min $scene]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
global_route -start_incremental

# HOLD CELLS ON FAILING PATHS
# Delay cells from the tree stage sit on paths that fail setup once routed
# (two on the weight SRAM's write path, 1.7 ns at slow). A buffer in place of
# a delay cell keeps the net as routed, which taking the cell out would not.
set lighter {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}
set delay_cells {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_dlygate* [[$inst getMaster] getName]]} continue
  set slack [get_property [get_pins [string map {\\ {}} [$inst getName]]/X] slack_max]
  if {$slack < 0.0} { lappend delay_cells [list $inst $slack] }
}
set eased 0
foreach item [lsort -real -index 1 $delay_cells] {
  set inst [lindex $item 0]
  incr eased [try_masters $inst X [lsearch -all -inline -not -exact $lighter [[$inst getMaster] getName]] setup]
}
puts "eco: $eased of [llength $delay_cells] delay cells on failing paths made lighter"

# DRIVERS ON FAILING PATHS
# The repair after routing read no wire on the cells it added (EST-0027), so
# some drive far more than their size allows. Each combinational cell on the
# worst path to a failing endpoint is tried at each stronger drive of its
# family. A gain under 5 ps is not worth a reroute.
set sequential {sg13g2_sdf* sg13g2_df* sg13g2_dlh* sg13g2_dll* sg13g2_*lgcp* RM_*}
proc combinational {inst} {
  set master [[$inst getMaster] getName]
  expr {![llength [lmap pattern $::sequential { if {![string match $pattern $master]} continue; set pattern }]]}
}

set sized 0
set tried [dict create]
for {set pass 0} {$pass < 2} {incr pass} {
  set drivers {}
  foreach end [find_timing_paths -path_delay max -scenes slow -slack_max 0 -group_path_count 500 -endpoint_path_count 1] {
    foreach pin [[$end path] pins] {
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "output" || [sta::is_clock $pin]} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {![combinational $inst] || [dict exists $tried $inst]} continue
      dict set tried $inst 1
      dict set drivers $inst [get_property $pin lib_pin_name]
    }
  }
  set changed 0
  dict for {inst output} $drivers {
    incr changed [try_masters $inst $output [family [[$inst getMaster] getName]] setup]
  }
  incr sized $changed
  if {!$changed} break
}
puts "eco: $sized drivers on failing paths resized"

# SLEW
# A 5% margin is kept under the 0.8 ns limit for the nets routed again below.
set slow_nets {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input" || [get_property $pin slew_max] <= $slew_target} continue
  set term [[sta::sta_to_db_inst [$pin instance]] findITerm [get_property $pin lib_pin_name]]
  set driver [[$term getNet] getFirstOutput]
  if {$driver eq "NULL" || [sta::is_clock $pin] || ![combinational [$driver getInst]]} continue
  dict set slow_nets [$driver getInst] [[$driver getMTerm] getName]
}
set resized 0
dict for {inst output} $slow_nets {
  incr resized [try_masters $inst $output [family [[$inst getMaster] getName]] slew]
}
puts "eco: $resized drivers of [dict size $slow_nets] nets over $slew_target ns resized"

# AFTER THE EDITS
report_tns
report_wns
foreach scene {slow fast} {
  puts [format "eco: %s setup %.3f ns, hold %.3f ns" $scene [worst_slack max $scene] [worst_slack min $scene]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# LEGALIZE
# Only resized cells move, so that the nets of every other cell keep their
# wires.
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
# A net is routed again when a cell on it is resized or moved.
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
puts "eco: [dict size $changed] nets routed again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# ROUTE AGAIN
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
if {[repair_antennas]} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
}

# CLOCK TRUNK
# The incremental route leaves double-width clock nets in pieces, as the
# repair after routing did: a first run of this stage left
# clk_core_trunk13229 and clknet_0_clk_core open. Their wires are taken up
# and routed again on their own.
set trunk 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] eq "NULL"} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  incr trunk
}
puts "eco: $trunk clock nets routed again"
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_trunk_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  error "eco left unrouted nets"
}

# FILL
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_3_eco.odb
