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
