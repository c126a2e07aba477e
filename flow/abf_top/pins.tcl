# PIN EDGES
# Inputs and the register port enter on the north edge, moments and the scan
# outputs leave on the south edge. Both stay within the spine, clear of the
# lanes that sit flush with those edges.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set centre_x [expr { ([$die xMin] + [$die xMax]) / 2 }]
set spine_west [$die xMin]
set spine_east [$die xMax]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "abf_lane" } {
    continue
  }
  set box [$inst getBBox]
  if { [$box xMax] <= $centre_x } {
    set spine_west [expr { max($spine_west, [$box xMax]) }]
  } else {
    set spine_east [expr { min($spine_east, [$box xMin]) }]
  }
}
set clearance [expr { 10 * $dbu }]
set west [expr { double($spine_west + $clearance) / $dbu }]
set east [expr { double($spine_east - $clearance) / $dbu }]

# CLOCK PIN
# clk_core enters at the middle of the north edge, right above the trunk that
# runs down the spine to the lanes' clock pins.
set middle [expr { double($centre_x) / $dbu }]
set_io_pin_constraint -pin_names [get_ports clk_core] -region top:[expr { $middle - 4 }]-[expr { $middle + 4 }]

set north_pins [get_ports {snap_* reg_* clk_fabric clk_reg rst_* scan_en scan_mode scan_in*}]
set south_pins [get_ports {mom_* scan_out*}]
set_io_pin_constraint -pin_names $north_pins -region top:$west-$east
set_io_pin_constraint -pin_names $south_pins -region bottom:$west-$east
puts "pins: [llength $north_pins] north, [llength $south_pins] south, between x = $west and $east um"

# GRID VIAS AT THE EDGES
# Each TopMetal1 strap drops a via stack to the Metal1 rail of the edge row,
# and the stack's Metal4 landing stood 0.055 um from a Metal4 pin beside it
# (M4.b at 1978.23, 0.09 on the first routed pass). Pins keep 1 um clear of
# every such strap on the north and south edges.
set excluded {}
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if { [$shape isVia] || [[$shape getTechLayer] getName] != "TopMetal1" } {
        continue
      }
      set x1 [expr { double([$shape xMin]) / $dbu - 1.0 }]
      set x2 [expr { double([$shape xMax]) / $dbu + 1.0 }]
      if { $x2 < $west || $x1 > $east } {
        continue
      }
      if { [$shape yMin] <= [$die yMin] } {
        lappend excluded -exclude bottom:$x1-$x2
      }
      if { [$shape yMax] >= [$die yMax] } {
        lappend excluded -exclude top:$x1-$x2
      }
    }
  }
}
if { [llength $excluded] == 0 } {
  utl::error FLW 4 "pins: no TopMetal1 strap reaches the north or south edge, so the grid is missing"
}
set ::env(PLACE_PINS_ARGS) [concat [env_var_or_empty PLACE_PINS_ARGS] $excluded]
puts "pins: [expr { [llength $excluded] / 2 }] strap crossings kept free of pins"
