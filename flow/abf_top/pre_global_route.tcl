# CLOCK RULES
# The tree builder gives its root nets a rule of its own. Where such a net
# crosses an overflowing gcell, global routing drops the rule and starts its
# extra iterations again, and on the seventh placement it was in its fourth
# round after 90 minutes. Only the trunk's rule from post_cts.tcl is kept.
set dropped 0
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$rule getName] eq "clock_trunk"} continue
  $net setNonDefaultRule NULL
  incr dropped
}
puts "clock rules: dropped the tree builder's rule on $dropped nets"

# LANE ANTENNAS
# The lane's abstract carries no antenna areas, so the router's check cannot
# see a long top net that ends on a lane's gate, or a lane output that drives
# a long net to a top gate. A diode goes beside each lane input pin, the clock
# pin too, whose trunk branch is over a millimetre long, and beside each top
# gate that a lane drives.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0
foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne "abf_lane"} continue
  foreach pin [$lane getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    set places {}
    if {[$pin isInputSignal]} {
      lappend places [$pin getBBox]
    } elseif {[$pin isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[$load getInst] getMaster] ne [$lane getMaster]} {
          lappend places [[$load getInst] getBBox]
        }
      }
    }
    foreach box $places {
      set name "lane_antenna_$count"
      set inst [odb::dbInst_create $block $diode $name]
      $inst setLocation [$box xMin] [$box yMin]
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $net
      incr count
    }
  }
}
puts "lane antennas: $count diodes"
global_connect
detailed_placement
check_placement -verbose

# LAYERS
source $::env(TOP_HOOKS)/route_layers.tcl
