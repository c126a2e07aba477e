# Port budgets count from the mean clock arrival, which is known only now that
# the tree is built.
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)

# CLOCK ENTRY
# The constraints drive clk_core from a small buffer of the top, and the
# tree's roots lie far from the pin. A buffer beside the pin takes the
# trunk's load, so the root net stays short. It goes in after the tree,
# because the tree builder skips a clock net that already has a buffer.
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set pin [[$block findBTerm clk_core] getBBox]
set x [expr {[$pin xMin] / double($scale) - 10.0}]
set y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $scale}]
insert_buffer -buffer_cell sg13g2_buf_8 -net clk_core -location [list $x $y] \
  -buffer_name clock_entry -net_name clk_core_trunk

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
repair_timing_helper
detailed_placement
check_placement -verbose
