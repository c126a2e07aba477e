# Port budgets count from the mean clock arrival, which is known only now that
# the tree is built.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_PATH)

# CLOCK TRUNK
# The net from each clock pin and the nets of the first two buffer levels
# below it are routed at twice the minimum width and spacing on Metal4 and
# Metal5 (pre_global_route.tcl keeps the tree's inner nets there).
set block [ord::get_db_block]
set rule {Metal1:Metal3 *1 Metal4:Metal5 *2 TopMetal1:TopMetal2 *1}
create_ndr -name clock_trunk -width $rule -spacing $rule

set trunk {}
foreach port {clk_core clk_fabric clk_reg} {
  set level [list [[$block findBTerm $port] getNet]]
  lappend trunk {*}$level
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
}
foreach net $trunk {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "clock trunk: [llength $trunk] nets at twice the minimum width"

# SCAN MODE NET
# The flow holds scan_mode at its functional value, and placement's repair
# then leaves its net unbuffered (10 ns of slew across the die), although it
# reaches every reset synchronizer and stage. It is released for one repair.
unset_case_analysis [get_ports scan_mode]
repair_design_helper
set_case_analysis 0 [get_ports scan_mode]

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
