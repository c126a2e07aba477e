# CLOCK ECO: changes to the built clock tree at the output FIFO and the east
# link receiver, sourced by size.tcl before it legalizes and routes again.
# Sign-off on the final top of faef500 read two clock misses there, both
# under clkbuf_5_31_0_clk_core_regs, whose two branch buffers the builder
# placed 725 to 1,030 um west of their loads at the east edge:
# - clkbuf_6_62__f_clk_core_regs (x = 2094 um; its loads lie between
#   x = 2819 and 3034 um) and clkbuf_6_63__f_clk_core_regs (x = 1984 um,
#   loads between 2907 and 3019 um) drive long output wires, and the slew at
#   their register pins reaches 272.6 ps at typical against 150 ps
#   (u_out_fifo/record_pulse and link receiver registers). Upsizing the
#   first to sg13g2_buf_16 on the extracted wires gave 232 ps, so each
#   buffer moves to its loads instead, with the builder's dummy load and any
#   antenna diode on its output, and the long wire moves to its input,
#   where the limit is 0.4 ns. A first run moved the buffer alone, and its
#   output wire still ran back to the dummy load (clkload34): the port skew
#   fell only from 0.615 to 0.519 ns.
# - u_out_fifo/mom_tvalid is clocked through one more buffer
#   (clkbuf_leaf_193) and arrives 0.615 ns after the mean of the 79 port
#   registers at slow, against 0.5 ns. It is tapped from the branch net
#   itself, as record_pulse is, which leaves out the leaf buffer's delay.
set block [ord::get_db_block]

proc ::clock_eco_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "clock eco: no cell $name" }
  return $inst
}

# Moves a buffer to the centre of the box of the cells that its output
# drives, and the dummy loads and antenna diodes on that output with it; the
# legalizer then finds each a site.
proc ::clock_eco_move_to_loads {name} {
  set inst [::clock_eco_inst $name]
  set net [[$inst findITerm X] getNet]
  set xs {}
  set ys {}
  set followers {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    set load [$term getInst]
    if {[string match clkload* [$load getName]] || [string match ANTENNA* [$load getName]]} {
      lappend followers $load
      continue
    }
    lassign [$load getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] == 0} { error "clock eco: $name drives no load" }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set x [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
  set y [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]
  puts "clock eco: $name moves from [$inst getLocation] to $x $y ([llength $xs] loads, [llength $followers] dummy loads and diodes with it)"
  foreach cell [list $inst {*}$followers] {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
}

# Connects a register's clock pin to another net of the same clock
proc ::clock_eco_retap {name pin net_name} {
  set inst [::clock_eco_inst $name]
  set term [$inst findITerm $pin]
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} { error "clock eco: no net $net_name" }
  set old [$term getNet]
  if {[$old getSigType] ne "CLOCK" || [$net getSigType] ne "CLOCK"} {
    error "clock eco: $name/$pin moves between clock nets only"
  }
  puts "clock eco: $name/$pin from [$old getName] to $net_name"
  $term disconnect
  $term connect $net
}

::clock_eco_move_to_loads clkbuf_6_62__f_clk_core_regs
::clock_eco_move_to_loads clkbuf_6_63__f_clk_core_regs
::clock_eco_retap {u_out_fifo/mom_tvalid$_DFF_PN0_} CLK clknet_6_62__leaf_clk_core_regs
