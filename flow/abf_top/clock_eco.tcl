# CLOCK ECO: changes to the built clock tree where the builder left a
# buffer far from the cells that it drives, sourced by size.tcl before it
# legalizes and routes again.
#
# The builder places some branch buffers of clk_core's register tree inside
# the spine, up to 1,100 um from their loads in the lanes' channels, and
# hangs some registers on those branch nets beside the leaf buffers. Their
# long output wires give slow edges at the register clock pins, where the
# limit is 150 ps at typical:
# - at faef500, clkbuf_6_62__f_clk_core_regs and clkbuf_6_63__f_clk_core_regs,
#   725 to 1,030 um west of their loads at the east edge, gave 272.6 ps at
#   u_out_fifo/record_pulse and link receiver registers. Upsizing the first
#   to sg13g2_buf_16 on the extracted wires gave 232 ps. Moving each buffer
#   to its loads, with the builder's dummy load and any antenna diode on its
#   output, met the limit (139.1 ps on the final top of da5a59b);
# - on the layout of a6d57a2, whose tree named other buffers, the named moves
#   missed four such branches (clknet_6_56, 6_58 and 6_59 of
#   clk_core_regs, up to 1,271 um from driver to load) and one branch with
#   a far group of loads beside near ones (clknet_6_31, 900 to 1,003 um).
#   Sign-off read 7 register clock pins over, at up to 295.7 ps.
# So the rule now reads the tree itself. For each clock net driven by one of
# the builder's buffers (clkbuf_*), the loads further than CLOCK_FAR from
# the driver are taken, leaving out dummy loads and antenna diodes. Where
# they include a register's clock pin, the pin that the limit judges, and
# lie within a box of half-perimeter CLOCK_GROUP:
# - and they are all of its loads, the buffer moves to the centre of their
#   box, and its dummy loads and diodes with it, so that the long wire moves
#   to its input, where the limit is 0.4 ns;
# - otherwise a new buffer at the centre of their box drives them
#   (clock_split), and the near loads stay on the old net.
# Far loads that spread wider are taken in groups that each fit that box,
# and each group with a register is split off. On the layout of ef6ba8d the
# branches clknet_6_59 and clknet_6_30 of clk_core_regs had far loads over
# 405 and 904 um, which the rule without groups kept, and 8 register clock
# pins read up to 194.8 ps.
# Each change delays or advances a few registers by some tens of
# picoseconds; the hold stage runs after this one.
#
# u_out_fifo/mom_tvalid is clocked from the branch net above its leaf
# buffer, as record_pulse is: at faef500 it was clocked through one more
# buffer (clkbuf_leaf_193) and arrived 0.615 ns after the mean of the 79
# port registers at slow, against 0.5 ns.
set block [ord::get_db_block]
source $::env(TOP_HOOKS)/legalize.tcl
set ::clock_far 300.0
set ::clock_group 400.0
set ::clock_split_cell sg13g2_buf_8

proc ::clock_eco_follower {inst} {
  set name [$inst getName]
  return [expr {[string match clkload* $name] || [string match ANTENNA* $name]
                || [string match *antenna* [[$inst getMaster] getName]]}]
}

proc ::clock_eco_center {terms} {
  set xs {}
  set ys {}
  foreach term $terms {
    lassign [[$term getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [list [expr {([lindex $xs 0] + [lindex $xs end]) / 2}] \
               [expr {([lindex $ys 0] + [lindex $ys end]) / 2}] \
               [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]]
}

# Far loads that spread wider than CLOCK_GROUP, in groups that each fit a
# box of half-perimeter CLOCK_GROUP: the westmost load left and the loads
# within half of it east and a quarter of it north or south
proc ::clock_eco_groups {terms unit} {
  set left [lsort -command ::clock_eco_west $terms]
  set groups {}
  while {[llength $left]} {
    lassign [[[lindex $left 0] getInst] getLocation] sx sy
    set group {}
    set rest {}
    foreach term $left {
      lassign [[$term getInst] getLocation] x y
      if {($x - $sx) / $unit <= $::clock_group / 2.0 && abs($y - $sy) / $unit <= $::clock_group / 4.0} {
        lappend group $term
      } else {
        lappend rest $term
      }
    }
    lappend groups $group
    set left $rest
  }
  return $groups
}

proc ::clock_eco_west {a b} {
  set ax [lindex [[$a getInst] getLocation] 0]
  set bx [lindex [[$b getInst] getLocation] 0]
  return [expr {$ax < $bx ? -1 : ($ax > $bx ? 1 : 0)}]
}

set unit [expr {double([$block getDbUnitsPerMicron])}]
set moves {}
set splits {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
  set driver {}
  set loads {}
  set followers {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
    } elseif {[::clock_eco_follower [$term getInst]]} {
      lappend followers [$term getInst]
    } else {
      lappend loads $term
    }
  }
  if {$driver eq "" || [llength $loads] == 0} continue
  set inst [$driver getInst]
  if {![string match clkbuf_* [$inst getName]]} continue
  lassign [$inst getLocation] dx dy
  set far {}
  foreach term $loads {
    lassign [[$term getInst] getLocation] x y
    if {(abs($x - $dx) + abs($y - $dy)) / $unit > $::clock_far} { lappend far $term }
  }
  if {![llength $far]} continue
  lassign [::clock_eco_center $far] x y span
  if {$span / $unit > $::clock_group} {
    set groups [::clock_eco_groups $far $unit]
    puts "clock eco: [$inst getName]: [llength $far] far loads over [format %.0f [expr {$span / $unit}]] um, in [llength $groups] groups"
  } else {
    set groups [list $far]
  }
  foreach group $groups {
    set registers 0
    foreach term $group {
      if {[regexp {^sg13g2_s?df} [[[$term getInst] getMaster] getName]]} { incr registers }
    }
    if {$registers == 0} continue
    lassign [::clock_eco_center $group] x y span
    lassign [::placeable_point $block [expr {$x / $unit}] [expr {$y / $unit}] \
      [expr {$dx / $unit}] [expr {$dy / $unit}]] x y
    set x [expr {round($x * $unit)}]
    set y [expr {round($y * $unit)}]
    if {[llength $group] == [llength $loads]} {
      lappend moves $inst $x $y $followers [llength $loads]
    } else {
      lappend splits $net $group $x $y
    }
  }
}

foreach {inst x y followers count} $moves {
  puts "clock eco: [$inst getName] moves from [$inst getLocation] to $x $y ($count loads, [llength $followers] dummy loads and diodes with it)"
  foreach cell [list $inst {*}$followers] {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
}

set index 0
foreach {net far x y} $splits {
  set pins [lmap term $far {
    get_pins "[string map {\\ {}} [[$term getInst] getName]]/[[$term getMTerm] getName]"
  }]
  set timer_net [get_nets -of_objects [lindex $pins 0]]
  set buffer [insert_buffer -net $timer_net -load_pins $pins -buffer_cell $::clock_split_cell \
    -buffer_name clock_split -location [list [expr {$x / $unit}] [expr {$y / $unit}]]]
  set new_inst [sta::sta_to_db_inst $buffer]
  set new_net [[$new_inst findITerm X] getNet]
  $new_net setSigType CLOCK
  puts "clock eco: [$new_inst getName] on [$net getName] drives [llength $far] far loads at $x $y"
  incr index
}
puts "clock eco: [expr {[llength $moves] / 5}] buffers moved to their loads, $index far groups split off"

# Connects a register's clock pin to another net of the same clock
proc ::clock_eco_retap {name pin net} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "clock eco: no cell $name" }
  set term [$inst findITerm $pin]
  set old [$term getNet]
  if {[$old getSigType] ne "CLOCK" || [$net getSigType] ne "CLOCK"} {
    error "clock eco: $name/$pin moves between clock nets only"
  }
  puts "clock eco: $name/$pin from [$old getName] to [$net getName]"
  $term disconnect
  $term connect $net
}

# mom_tvalid: the branch net above its leaf buffer, if it is behind one
set tvalid {u_out_fifo/mom_tvalid$_DFF_PN0_}
set leaf [[[$block findInst $tvalid] findITerm CLK] getNet]
foreach term [$leaf getITerms] {
  if {![$term isOutputSignal]} continue
  set leaf_buffer [$term getInst]
  if {[string match clkbuf_leaf_* [$leaf_buffer getName]]} {
    ::clock_eco_retap $tvalid CLK [[$leaf_buffer findITerm A] getNet]
  } else {
    puts "clock eco: $tvalid is clocked from [$leaf getName], behind [$leaf_buffer getName]"
  }
}
