# LANE CLOCK PINS
# The tree builder takes a lane's clock pin as a sink whose insertion delay
# (about 2.2 ns at slow, from the lane's timing view) it must match, so it put
# 2.5 ns of delay buffers ahead of the top's whole register tree and clocked
# the lanes' registers near 6 ns, over the flat insertion limit of 5.1 ns.
# The lanes' pins therefore leave the builder's tree here, and post_cts.tcl
# joins them to a trunk of their own from the clock port, then balances the
# top's tree against the lanes.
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
# A clock gate drives the root buffer of its branch, which the builder puts at
# the centre of the branch's sinks. Placed by its enable logic, an engine's
# gate (sg13g2_slgcp_1, the kit's only gating cell) drove 0.21 pF of routed
# wire to that root, with a slew of 1.3 ns and 1.2 ns of delay, and so did the
# synthesized gates below it. Each gate therefore moves to the centre of what
# it clocks, the gates nearest the registers first, so that a gate above them
# sees where they went; detailed placement then makes the moves legal.
proc clock_gate_centre {gate} {
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set count 0
  set sum_x 0
  set sum_y 0
  foreach sink [$net getITerms] {
    if {[$sink getIoType] ne "INPUT"} continue
    lassign [$sink getAvgXY] ok x y
    if {!$ok} {
      set box [[$sink getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    incr count
    incr sum_x $x
    incr sum_y $y
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc clock_gate_depth {gate} {
  # the number of gates between this one and the registers it clocks
  set net [[$gate findITerm GCLK] getNet]
  set depth 0
  if {$net eq "NULL"} {
    return 0
  }
  foreach sink [$net getITerms] {
    if {[$sink getIoType] ne "INPUT"} continue
    set inst [$sink getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      set depth [expr {max($depth, 1 + [clock_gate_depth $inst])}]
    }
  }
  return $depth
}

set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  lappend gates [list $inst [clock_gate_depth $inst]]
}
set moved 0
set distance 0.0
set unit [$block getDbUnitsPerMicron]
foreach entry [lsort -integer -index 1 $gates] {
  set gate [lindex $entry 0]
  set centre [clock_gate_centre $gate]
  if {$centre eq {}} continue
  lassign $centre x y
  set box [$gate getBBox]
  set old_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set old_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distance [expr {$distance + (abs($x - $old_x) + abs($y - $old_y)) / double($unit)}]
  $gate setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
  $gate setPlacementStatus PLACED
  incr moved
}
if {$moved == 0} {
  error "pre_cts: no clock gate found"
}
puts [format "clock gates: %d moved to the centre of their sinks, %.0f um in all, %d levels deep at most" \
  $moved $distance [lindex [lsort -integer -index 1 $gates] end 1]]
detailed_placement
check_placement -verbose
