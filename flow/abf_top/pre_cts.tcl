# LANE CLOCK PINS
# The tree builder takes a lane's clock pin as a sink whose insertion delay
# (about 2.2 ns at slow, from the lane's timing view) it must match, so it put
# 2.5 ns of delay buffers ahead of the top's whole register tree and clocked
# the lanes' registers near 6 ns, over the flat insertion limit of 5.1 ns.
# The lanes' pins therefore leave the builder's tree here, and post_cts.tcl
# hangs them on the trunk that also feeds the builder's root, then balances
# the top's tree against the lanes.
set block [ord::get_db_block]
set taken 0
foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne "abf_lane"} continue
  set pin [$lane findITerm clk_core]
  if {[$pin getNet] eq "NULL"} {
    error "pre_cts: [$lane getName]/clk_core is not connected"
  }
  $pin disconnect
  incr taken
}
if {$taken != 4} {
  error "pre_cts: found $taken lanes, expected 4"
}
puts "lane clock: the clock pins of $taken lanes are taken off the tree builder's sinks"

# SRAM CLOCK PINS
# The builder puts the SRAMs on a macro tree of their own, which clocked them
# up to 0.18 ns after the registers that capture their read data, the worst
# setup paths of the seventh placement. Their clock pins leave the builder's
# sinks here, and post_cts.tcl hangs each beside its read register's leaf.
set sram_pins 0
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm A_CLK]
  if {[$pin getNet] eq "NULL"} {
    error "pre_cts: [$inst getName]/A_CLK is not connected"
  }
  $pin disconnect
  incr sram_pins
}
if {$sram_pins != 4} {
  error "pre_cts: found $sram_pins SRAM clock pins, expected 4"
}
puts "SRAM clock: the clock pins of $sram_pins SRAMs are taken off the tree builder's sinks"

# CLOCK GATES
# The builder roots each gated branch at the middle of its sinks, so a gate
# far from its registers drove up to 0.21 pF of wire to that root (first
# routed pass). Each gate's registers are therefore split into groups no
# wider than 200 um by halving the longer side, every group past the first
# gets a copy of the gate on the same clock, enable and test enable, and each
# gate stands at the middle of its group. The tree stage legalizes them.
set ::gate_span [expr {200 * [$block getDbUnitsPerMicron]}]

proc ::gate_groups {terms} {
  set xs [lmap term $terms { lindex [$term getAvgXY] 1 }]
  set ys [lmap term $terms { lindex [$term getAvgXY] 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $terms] < 2 || max($width, $height) <= $::gate_span} {
    return [list $terms]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set terms [lsort -command [list apply {{index a b} {
    expr {[lindex [$a getAvgXY] $index] - [lindex [$b getAvgXY] $index]}
  }} $index] $terms]
  set half [expr {[llength $terms] / 2}]
  return [concat [::gate_groups [lrange $terms 0 [expr {$half - 1}]]] [::gate_groups [lrange $terms $half end]]]
}

proc ::group_centre {terms} {
  set xs [lmap term $terms { lindex [$term getAvgXY] 1 }]
  set ys [lmap term $terms { lindex [$term getAvgXY] 2 }]
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
               [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

set gates [lmap inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm GCLK] eq "NULL"} continue
  set inst
}]
set copies 0
foreach gate $gates {
  set output [$gate findITerm GCLK]
  set net [$output getNet]
  if {$net eq "NULL"} continue
  set loads [lmap term [$net getITerms] { if {![$term isInputSignal]} continue; set term }]
  if {![llength $loads]} continue
  set groups [::gate_groups $loads]
  $gate setLocation {*}[::group_centre [lindex $groups 0]]
  $gate setPlacementStatus PLACED
  set part 0
  foreach group [lrange $groups 1 end] {
    incr part
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_part$part"]
    foreach pin {CLK GATE SCE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set branch [odb::dbNet_create $block "[$net getName]_part$part"]
    $branch setSigType CLOCK
    [$copy findITerm GCLK] connect $branch
    foreach term $group {
      $term disconnect
      $term connect $branch
    }
    $copy setLocation {*}[::group_centre $group]
    $copy setPlacementStatus PLACED
    incr copies
  }
}
puts "clock gates: [llength $gates] gates, $copies copies for groups wider than 200 um"
