# CLOCK ENTRY
# The constraints drive clk_core from a small buffer of the top, and the
# tree's roots lie far from the pin. A buffer near the pin takes the
# trunk's load, so the root net stays short. It goes in after the tree,
# because the tree builder skips a clock net that already has a buffer.
# It stands 30 um inside the edge. At 10 um the port's net was routed on the
# pin's Metal3 alone, off the trunk layers.
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set pin [[$block findBTerm clk_core] getBBox]
set x [expr {[$pin xMin] / double($scale) - 30.0}]
set y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $scale}]
insert_buffer -buffer_cell sg13g2_buf_8 -net clk_core -location [list $x $y] \
  -buffer_name clock_entry -net_name clk_core_trunk

# CLOCK FANOUT
# The tree builder fans the first buffer of some gated nets out to 16 or more
# buffers, and the kit allows 8. Such a buffer gets twins beside it on the
# same input, and the loads are shared out in groups of up to 8, in order along
# the net's longer side, so no branch gains a stage.
proc split_clock_net {net block} {
  set driver [$net getFirstOutput]
  set loads [lmap term [$net getITerms] { if {![$term isInputSignal]} continue; set term }]
  if {$driver eq "NULL" || [llength $loads] <= 8} return
  set source [$driver getInst]
  if {![string match sg13g2_buf_* [[$source getMaster] getName]]} return
  set xs [lmap term $loads { lindex [$term getAvgXY] 1 }]
  set ys [lmap term $loads { lindex [$term getAvgXY] 2 }]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$spread_x >= $spread_y ? 1 : 2}]
  set loads [lsort -command [list apply {{index a b} {
    expr {[lindex [$a getAvgXY] $index] - [lindex [$b getAvgXY] $index]}
  }} $index] $loads]
  set groups [expr {([llength $loads] + 7) / 8}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set group 1} {$group < $groups} {incr group} {
    set twin [odb::dbInst_create $block [$source getMaster] "[$source getName]_twin$group"]
    set branch [odb::dbNet_create $block "[$net getName]_twin$group"]
    $branch setSigType CLOCK
    [$twin findITerm A] connect [[$source findITerm A] getNet]
    [$twin findITerm X] connect $branch
    foreach term [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {
      $term disconnect
      $term connect $branch
    }
    $twin setLocation {*}[$source getLocation]
    $twin setPlacementStatus PLACED
  }
}

foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} { split_clock_net $net $block }
}

# GATE OUTPUTS
# A clock gate (sg13g2_slgcp_1) is weak, and the builder puts the root of its
# gated branch at the centre of the branch's sinks. A gate that drives a wire
# of more than 20 um then reaches half a nanosecond of transition. A lone
# root moves next to its gate, and several loads get a buffer there.
set gate_reach [expr {round(20.0 * $scale)}]
set moved 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  lassign [$inst getLocation] gate_x gate_y
  set loads [lmap term [$net getITerms] { if {![$term isInputSignal]} continue; set term }]
  set far [lmap term $loads {
    lassign [[$term getInst] getLocation] x y
    if {abs($x - $gate_x) + abs($y - $gate_y) <= $gate_reach} continue
    set term
  }]
  if {![llength $far]} continue
  set root [[lindex $loads 0] getInst]
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [[$root getMaster] getName]]} {
    $root setLocation $gate_x $gate_y
  } else {
    set gate_pin [get_pins [string map {\\ {}} [$inst getName]]/GCLK]
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects $gate_pin] \
      -location [list [expr {$gate_x / double($scale)}] [expr {$gate_y / double($scale)}]] \
      -buffer_name clock_gate_drive -net_name clock_gate_driven
    set gate_net [[$inst findITerm GCLK] getNet]
    $gate_net setSigType CLOCK
    foreach term [$gate_net getITerms] {
      if {[$term isInputSignal]} { [[[$term getInst] findITerm X] getNet] setSigType CLOCK }
    }
  }
  incr moved
}
puts "clock gates: $moved gate outputs driven from beside the gate"

# MOUTH ROOTS
# Below each channel mouth the builder starts with a root buffer that is the
# mouth's only load, a stage that adds a tenth of a nanosecond and nothing
# else. The mouth drives the root's loads itself.
set bypassed 0
foreach inst [$block getInsts] {
  if {![string match clock_channel* [$inst getName]]} continue
  set net [[$inst findITerm X] getNet]
  set loads [lmap term [$net getITerms] { if {![$term isInputSignal]} continue; set term }]
  if {[llength $loads] != 1} continue
  set root [[lindex $loads 0] getInst]
  if {![string match clkbuf_* [$root getName]]} continue
  set below [[$root findITerm X] getNet]
  foreach term [$below getITerms] {
    if {[$term isInputSignal]} {
      $term disconnect
      $term connect $net
    }
  }
  odb::dbInst_destroy $root
  odb::dbNet_destroy $below
  incr bypassed
}
puts "clock plan: $bypassed mouth roots taken out"

# DELAY CHAINS
source $::env(LANE_HOOKS)/clock_balance.tcl

# LEAF BALANCE
# The channel branches are balanced 0.2 ns early. Routed, they came out 0.18
# to 0.27 ns later against the rest of the tree than placement estimates put
# them, because their nets run the length of the channels.
source $::env(LANE_HOOKS)/clock_leaves.tcl
balance_leaves cts 6 0.75 0.1 0.2 {estimate_parasitics -placement}

# PORT BUDGETS
# Port budgets count from the mean clock arrival, which is known only now that
# the tree is built and balanced.
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)

# CLOCK TRUNK
# The net from the clk_core pin and the nets of the first two buffer levels
# below it are routed at twice the minimum width and spacing. Global routing
# keeps every inner net of the tree on Metal4 and Metal5 (pre_global_route.tcl).
set rule {Metal1:Metal3 *1 Metal4:Metal5 *2 TopMetal1:TopMetal2 *1}
create_ndr -name clock_trunk -width $rule -spacing $rule

set level [list [[$block findBTerm clk_core] getNet]]
set trunk $level
foreach depth {1 2} {
  set next {}
  foreach net $level {
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set cell [[$load getInst] getMaster]
      if {![regexp {^sg13g2_(buf|inv)_} [$cell getName]]} continue
      foreach output [[$load getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
      }
    }
  }
  set level $next
  lappend trunk {*}$level
}
foreach net $trunk {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "clock trunk: [llength $trunk] nets at twice the minimum width"

# REPAIR
# The twins and the bypassed delay buffers left nets without parasitics
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
