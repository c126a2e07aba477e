# Port budgets count from the mean clock arrival, which is known only now that
# the tree is built.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_PATH)

# SRAM CLOCKS
# Each SRAM's clock pin, taken off the builder's sinks in pre_cts.tcl, gets a
# buffer on the net that feeds the leaf buffer of the register that captures
# its read data, so that the SRAM is clocked with that register.
set sram_master [[ord::get_db] findMaster sg13g2_buf_8]
set sram_dbu [[ord::get_db_block] getDbUnitsPerMicron]
set sram_count 0
foreach sram [[ord::get_db_block] getInsts] {
  if {![string match RM_IHPSG13_* [[$sram getMaster] getName]]} continue
  set clock_pin [$sram findITerm A_CLK]
  if {[$clock_pin getNet] ne "NULL"} {
    error "SRAM clock: [$sram getName]/A_CLK is still on the builder's tree"
  }
  set frontier {}
  foreach term [$sram getITerms] {
    if {[string match A_DOUT* [[$term getMTerm] getName]] && [$term getNet] ne "NULL"} {
      lappend frontier [$term getNet]
      break
    }
  }
  set register "NULL"
  for {set depth 0} {$depth < 8 && $register eq "NULL" && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach term [$net getITerms] {
        set cell [$term getInst]
        if {![$term isInputSignal] || $cell eq $sram} continue
        if {[$cell findITerm CLK] ne "NULL"} {
          set register $cell
          break
        }
        foreach output [$cell getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
        }
      }
      if {$register ne "NULL"} break
    }
    set frontier $next
  }
  if {$register eq "NULL"} {
    error "SRAM clock: no register captures the read data of [$sram getName]"
  }
  set leaf_net [[$register findITerm CLK] getNet]
  set source $leaf_net
  foreach term [$leaf_net getITerms] {
    if {[$term isOutputSignal] && [string match sg13g2_buf_* [[[$term getInst] getMaster] getName]]} {
      set source [[[$term getInst] findITerm A] getNet]
    }
  }
  lassign [$clock_pin getAvgXY] ok x y
  set buffer [odb::dbInst_create [ord::get_db_block] $sram_master sram_clock_$sram_count]
  $buffer setLocation $x [expr {$y - 20 * $sram_dbu}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $source
  set net [odb::dbNet_create [ord::get_db_block] sram_clock_${sram_count}_net]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  $clock_pin connect $net
  puts "SRAM clock: [$sram getName] beside the leaf of [$register getName]"
  incr sram_count
}

# LANE CLOCK TRUNK
# pre_cts.tcl took the lanes' clock pins off the builder's tree. They are
# joined here to a trunk of their own: a buffer beside the clock port, one
# halfway to the centre of the four lane clock pins, one at that centre, and
# one for each pair of lanes level with their pins, so that the trunk is
# H-shaped and each buffer drives at most about 1.3 mm of wire. The lanes'
# pins are then reached in about four buffer delays, against 3.4 to 3.8 ns
# through the builder's tree.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster sg13g2_buf_16]
set delay_master [[ord::get_db] findMaster sg13g2_buf_4]

proc ::trunk_buffer {master name x y input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  return $net
}

proc ::mean {values} {
  return [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
}

set port [$block findBTerm clk_core]
set port_net [$port getNet]
set box [[lindex [$port getBPins] 0] getBBox]
set port_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
set port_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]

set lane_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "abf_lane"} continue
  set pin [$inst findITerm clk_core]
  if {[$pin getNet] ne "NULL"} {
    error "lane trunk: [$inst getName]/clk_core is still on the builder's tree"
  }
  lassign [$pin getAvgXY] ok x y
  lappend lane_pins [list $pin [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
if {[llength $lane_pins] != 4} {
  error "lane trunk: found [llength $lane_pins] lane clock pins, expected 4"
}
set centre_x [::mean [lmap entry $lane_pins { lindex $entry 1 }]]
set centre_y [::mean [lmap entry $lane_pins { lindex $entry 2 }]]
set north [lmap entry $lane_pins { if {[lindex $entry 2] <= $centre_y} continue; set entry }]
set south [lmap entry $lane_pins { if {[lindex $entry 2] > $centre_y} continue; set entry }]
if {[llength $north] != 2 || [llength $south] != 2} {
  error "lane trunk: expected two lanes north and two south of the centre"
}
set north_y [::mean [lmap entry $north { lindex $entry 2 }]]
set south_y [::mean [lmap entry $south { lindex $entry 2 }]]

# Halfway along the path down (or up) from the port and across to the centre
set down [expr {abs($port_y - $centre_y)}]
set across [expr {abs($port_x - $centre_x)}]
set half [expr {($down + $across) / 2.0}]
set toward_y [expr {$centre_y < $port_y ? -1 : 1}]
set toward_x [expr {$centre_x < $port_x ? -1 : 1}]
if {$half <= $down} {
  set mid_x $port_x
  set mid_y [expr {$port_y + $toward_y * $half}]
} else {
  set mid_x [expr {$port_x + $toward_x * ($half - $down)}]
  set mid_y $centre_y
}
set root_net [::trunk_buffer $trunk_master lane_clock_root $port_x [expr {$port_y + $toward_y * 10.0}] $port_net]
set mid_net [::trunk_buffer $trunk_master lane_clock_mid $mid_x $mid_y $root_net]
set centre_net [::trunk_buffer $trunk_master lane_clock_centre $centre_x $centre_y $mid_net]
set north_net [::trunk_buffer $trunk_master lane_clock_north $centre_x $north_y $centre_net]
set south_net [::trunk_buffer $trunk_master lane_clock_south $centre_x $south_y $centre_net]
foreach entry $north { [lindex $entry 0] connect $north_net }
foreach entry $south { [lindex $entry 0] connect $south_net }
set lane_trunk [list $port_net $root_net $mid_net $centre_net $north_net $south_net]
puts [format "lane trunk: port at %.1f %.1f, halfway buffer at %.1f %.1f, centre at %.1f %.1f, pairs at y %.1f and %.1f" \
  $port_x $port_y $mid_x $mid_y $centre_x $centre_y $north_y $south_y]

# BALANCE
# The lanes' registers lie behind their clock pins by the lane's own tree,
# whose early and late insertion the lane's slow view gives as its clock tree
# paths. The top's registers are brought level with the middle of that range
# by a chain of buffers ahead of the builder's tree (or ahead of the lanes'
# trunk, should the top be the later), one buffer at a time, until the next
# would overshoot.
set view [open $::env(LANE_VIEWS)/abf_lane_slow.lib]
set text [read $view]
close $view
set lane_tree {}
foreach kind {min_clock_tree_path max_clock_tree_path} {
  set pattern [string map [list KIND $kind] {timing_type : KIND;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
  if {![regexp $pattern $text -> value]} {
    error "lane trunk: no $kind in the lane's slow view"
  }
  lappend lane_tree $value
}
set lane_insertion [::mean $lane_tree]

proc ::top_sinks {} {
  set pins {}
  foreach pin [all_registers -clock clk_core -clock_pins] {
    set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
    if {$master ne "NULL" && [$master getName] eq "abf_lane"} continue
    lappend pins $pin
  }
  return $pins
}

proc ::arrival_gap {lane_pins lane_insertion} {
  estimate_parasitics -placement
  set top [::mean [lmap pin [::top_sinks] { get_property $pin arrival_max_rise }]]
  set lanes [::mean [lmap entry $lane_pins {
    get_property [get_pins [[[lindex $entry 0] getInst] getName]/clk_core] arrival_max_rise
  }]]
  return [list [expr {$lanes + $lane_insertion - $top}] $top $lanes]
}

# A buffer ahead of the given input pins, all on one net; returns its input
proc ::delay_ahead {master name terms x y} {
  set net [[lindex $terms 0] getNet]
  foreach term $terms { $term disconnect }
  set out [::trunk_buffer $master $name $x $y $net]
  foreach term $terms { $term connect $out }
  return [[[ord::get_db_block] findInst $name] findITerm A]
}

lassign [::arrival_gap $lane_pins $lane_insertion] gap top lanes
puts [format "lane trunk: lane pins at %.3f ns, lane registers near %.3f ns, top registers at %.3f ns (slow)" \
  $lanes [expr {$lanes + $lane_insertion}] $top]
# The hook is sourced inside a procedure, so what the procedures below share
# is global.
set ::top_entry [lmap term [$port_net getITerms] {
  if {![$term isInputSignal] || [[$term getInst] getName] eq "lane_clock_root"} continue
  set term
}]
set ::lane_entry [list [[$block findInst lane_clock_root] findITerm A]]
set ::delay_place [list $port_x $port_y $toward_y $delay_master]
set ::delays 0
# One buffer is timed first; then as many as the gap needs go in at once, and
# the last one or two are set by timing again. Every timing of the whole top
# takes about half a minute.
proc ::add_delay {count gap} {
  global top_entry lane_entry delay_place delays
  lassign $delay_place x y toward master
  for {set index 0} {$index < $count} {incr index} {
    set place_y [expr {$y + $toward * (20.0 + 4.0 * ($delays % 60))}]
    set place_x [expr {$x - 30.0 * ($delays / 60)}]
    if {$gap > 0} {
      set top_entry [list [::delay_ahead $master top_clock_delay$delays $top_entry $place_x $place_y]]
    } else {
      set lane_entry [list [::delay_ahead $master lane_clock_delay$delays $lane_entry $place_x $place_y]]
    }
    incr delays
  }
}
set step 0.1
if {abs($gap) > $step / 2.0} {
  ::add_delay 1 $gap
  lassign [::arrival_gap $lane_pins $lane_insertion] next top lanes
  set step [expr {max(0.02, abs($gap - $next))}]
  set gap $next
  for {set round 0} {$round < 5 && abs($gap) > $step / 2.0} {incr round} {
    ::add_delay [expr {max(1, int(round(abs($gap) / $step)))}] $gap
    lassign [::arrival_gap $lane_pins $lane_insertion] gap top lanes
  }
}
set count $::delays
# The port budgets are counted again from the balanced arrivals
read_sdc $::env(TOP_SDC_PATH)
puts [format "lane trunk: %d delay buffers; lane registers near %.3f ns, top registers at %.3f ns, gap %.3f ns (slow)" \
  $count [expr {$lanes + $lane_insertion}] $top $gap]

# CLOCK TRUNK
# The net from each clock pin and the nets of the first two buffer levels
# below it are routed at twice the minimum width and spacing on Metal4 and
# Metal5 (pre_global_route.tcl keeps the tree's inner nets there), and so is
# every net of the lanes' trunk.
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
lappend trunk {*}$lane_trunk
foreach net [lsort -unique $trunk] {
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
