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

set north_pins [get_ports {snap_* reg_* clk_* rst_* scan_en scan_mode scan_in*}]
set south_pins [get_ports {mom_* scan_out*}]
set_io_pin_constraint -pin_names $north_pins -region top:$west-$east
set_io_pin_constraint -pin_names $south_pins -region bottom:$west-$east
puts "pins: [llength $north_pins] north, [llength $south_pins] south, between x = $west and $east um"
