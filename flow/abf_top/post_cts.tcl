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
  set outward [expr {[$sram getOrient] in {R0 MY} ? -20 : 20}]
  $buffer setLocation $x [expr {$y + $outward * $sram_dbu}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $source
  set net [odb::dbNet_create [ord::get_db_block] sram_clock_${sram_count}_net]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  $clock_pin connect $net
  puts "SRAM clock: [$sram getName] beside the leaf of [$register getName]"
  incr sram_count
}

# TRUNK
# One trunk runs from the clk_core pin at the middle of the north edge down
# the spine to the point between the four lane clock pins, with an
# sg13g2_buf_16 at most 400 um apart. At that point it feeds the builder's
# root and two side buffers, one for each pair of lanes, which stand at the
# spine's edges level with the point and reach their lanes' pins in about
# 340 um each way.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster sg13g2_buf_16]
set delay_master [[ord::get_db] findMaster sg13g2_buf_4]
set trunk_step 400.0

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
set spine_west 0.0
set spine_east [expr {[[$block getDieArea] xMax] / double($dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "abf_lane"} continue
  set pin [$inst findITerm clk_core]
  if {[$pin getNet] ne "NULL"} {
    error "trunk: [$inst getName]/clk_core is still on the builder's tree"
  }
  lassign [$pin getAvgXY] ok x y
  lappend lane_pins [list $pin [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  set lane_box [$inst getBBox]
  if {[$lane_box xMin] == 0} {
    set spine_west [expr {max($spine_west, [$lane_box xMax] / double($dbu))}]
  } else {
    set spine_east [expr {min($spine_east, [$lane_box xMin] / double($dbu))}]
  }
}
if {[llength $lane_pins] != 4} {
  error "trunk: found [llength $lane_pins] lane clock pins, expected 4"
}
set centre_x [::mean [lmap entry $lane_pins { lindex $entry 1 }]]
set centre_y [::mean [lmap entry $lane_pins { lindex $entry 2 }]]

# The builder's roots are what the port drove after the tree
set top_roots [lmap term [$port_net getITerms] { if {![$term isInputSignal]} continue; set term }]
if {![llength $top_roots]} {
  error "trunk: clk_core drives no tree"
}

# The builder repairs the long net from the port to its roots with buffers of
# its own (wire*), which the trunk would then feed from the trunk's end: one
# at 1 mm north of it cost 0.72 ns of insertion at 7081640. They are taken
# out, and the trunk's end drives the builder's roots.
set removed 0
for {set pass 0} {$pass < 8} {incr pass} {
  set next {}
  set found 0
  foreach term $top_roots {
    set cell [$term getInst]
    if {![string match wire* [$cell getName]] || [$cell findITerm X] eq "NULL"} {
      lappend next $term
      continue
    }
    set output [[$cell findITerm X] getNet]
    set loads [lmap load [$output getITerms] { if {![$load isInputSignal]} continue; set load }]
    foreach load $loads {
      $load disconnect
      $load connect $port_net
      lappend next $load
    }
    $term disconnect
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output
    incr removed
    incr found
  }
  set top_roots $next
  if {!$found} break
}
puts "trunk: $removed repair buffers of the builder taken off the port's net"

set down [expr {abs($port_y - $centre_y)}]
set across [expr {abs($port_x - $centre_x)}]
set stages [expr {max(1, int(ceil(($down + $across) / $trunk_step)))}]
set step [expr {($down + $across) / $stages}]
set toward_y [expr {$centre_y < $port_y ? -1 : 1}]
set toward_x [expr {$centre_x < $port_x ? -1 : 1}]
set net [::trunk_buffer $trunk_master clock_trunk_0 $port_x [expr {$port_y + $toward_y * 10.0}] $port_net]
set trunk [list $port_net $net]
for {set stage 1} {$stage <= $stages} {incr stage} {
  set along [expr {$stage * $step}]
  if {$along <= $down} {
    set x $port_x
    set y [expr {$port_y + $toward_y * $along}]
  } else {
    set x [expr {$port_x + $toward_x * ($along - $down)}]
    set y $centre_y
  }
  set net [::trunk_buffer $trunk_master clock_trunk_$stage $x $y $net]
  lappend trunk $net
}
set centre_net $net
foreach term $top_roots {
  $term disconnect
  $term connect $centre_net
}

# The builder puts its root, and any chain of delay buffers ahead of it, by
# the port. Those within 100 um of the port move to the trunk's end, so that
# the trunk does not run back up the spine to them.
set offset 10.0
foreach term $top_roots {
  set cell [$term getInst]
  while {[$cell findITerm X] ne "NULL"} {
    lassign [$cell getLocation] x y
    if {abs($x / double($dbu) - $port_x) + abs($y / double($dbu) - $port_y) > 100.0} break
    puts [format "trunk: builder buffer %s moved from %.1f %.1f to the trunk's end" [$cell getName] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    $cell setLocation [expr {round(($centre_x + $offset) * $dbu)}] [expr {round($centre_y * $dbu)}]
    set offset [expr {$offset + 5.0}]
    set loads [lmap load [[[$cell findITerm X] getNet] getITerms] { if {![$load isInputSignal]} continue; set load }]
    if {[llength $loads] != 1} break
    set cell [[lindex $loads 0] getInst]
  }
}
set side_offset 20.0
set west_net [::trunk_buffer $trunk_master clock_lanes_west [expr {$spine_west + $side_offset}] $centre_y $centre_net]
set east_net [::trunk_buffer $trunk_master clock_lanes_east [expr {$spine_east - $side_offset}] $centre_y $centre_net]
foreach entry $lane_pins {
  [lindex $entry 0] connect [expr {[lindex $entry 1] < $centre_x ? $west_net : $east_net}]
}
lappend trunk $west_net $east_net
puts [format "trunk: pin at %.1f %.1f, %d buffers down to %.1f %.1f, lane pairs fed from x %.1f and %.1f" \
  $port_x $port_y [expr {$stages + 1}] $centre_x $centre_y [expr {$spine_west + $side_offset}] \
  [expr {$spine_east - $side_offset}]]

# CLOCK FANOUT
# The builder's root buffer of some gated branches drives up to 32 buffers of
# the next level, against the Liberty fanout limit of 8 (33 such pins on the
# final top at 67696a0). The loads of every tree buffer that drives more than
# 8 are split into groups of at most 8 by halving the longer side, and each
# group gets an sg13g2_buf_8 at its middle, ahead of the balance below.
proc ::fanout_groups {terms limit} {
  if {[llength $terms] <= $limit} {
    return [list $terms]
  }
  set xs [lmap term $terms { lindex [$term getAvgXY] 1 }]
  set ys [lmap term $terms { lindex [$term getAvgXY] 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set terms [lsort -command [list apply {{index a b} {
    expr {[lindex [$a getAvgXY] $index] - [lindex [$b getAvgXY] $index]}
  }} $index] $terms]
  set half [expr {[llength $terms] / 2}]
  return [concat [::fanout_groups [lrange $terms 0 [expr {$half - 1}]] $limit] \
                 [::fanout_groups [lrange $terms $half end] $limit]]
}
set fanout_master [[ord::get_db] findMaster sg13g2_buf_8]
set wide {}
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
  set output [$inst findITerm X]
  if {$output eq "NULL"} { set output [$inst findITerm Y] }
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set net [$output getNet]
  if {[$net getSigType] ne "CLOCK"} continue
  set loads [lmap term [$net getITerms] { if {![$term isInputSignal]} continue; set term }]
  if {[llength $loads] > 8} { lappend wide [list $net $loads] }
}
set fanout_buffers 0
foreach entry $wide {
  lassign $entry net loads
  foreach group [::fanout_groups $loads 8] {
    foreach term $group { $term disconnect }
    lassign [::group_centre $group] x y
    set out [::trunk_buffer $fanout_master clock_fanout_$fanout_buffers [expr {$x / double($dbu)}] \
      [expr {$y / double($dbu)}] $net]
    foreach term $group { $term connect $out }
    incr fanout_buffers
  }
}
puts "clock fanout: [llength $wide] tree nets over 8 loads, split by $fanout_buffers buffers"

# BALANCE
# The lanes' registers lie behind their clock pins by the lane's own tree,
# whose early and late insertion the lane's slow view gives as its clock tree
# paths. The top's registers are brought level with the middle of that range
# by a chain of buffers between the trunk's end and the builder's root (or
# ahead of the side buffers, should the top be the later), one buffer at a
# time, until the next would overshoot.
set view [open $::env(LANE_VIEWS)/abf_lane_slow.lib]
set text [read $view]
close $view
set lane_tree {}
foreach kind {min_clock_tree_path max_clock_tree_path} {
  set pattern [string map [list KIND $kind] {timing_type : KIND;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
  if {![regexp $pattern $text -> value]} {
    error "balance: no $kind in the lane's slow view"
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
puts [format "balance: lane pins at %.3f ns, lane registers near %.3f ns, top registers at %.3f ns (slow)" \
  $lanes [expr {$lanes + $lane_insertion}] $top]
# The hook is sourced inside a procedure, so what the procedures below share
# is global.
set ::top_entry $top_roots
set ::lane_entry [list [[$block findInst clock_lanes_west] findITerm A] [[$block findInst clock_lanes_east] findITerm A]]
set ::delay_place [list $centre_x $centre_y $delay_master]
set ::delays 0
set ::delay_nets {}
# One buffer is timed first; then as many as the gap needs go in at once, and
# the last one or two are set by timing again. Every timing of the whole top
# takes about half a minute.
proc ::add_delay {count gap} {
  global top_entry lane_entry delay_place delays delay_nets
  lassign $delay_place x y master
  for {set index 0} {$index < $count} {incr index} {
    set place_x [expr {$x - 20.0 - 12.0 * ($delays / 20)}]
    set place_y [expr {$y - 40.0 + 4.0 * ($delays % 20)}]
    if {$gap > 0} {
      set top_entry [list [::delay_ahead $master top_clock_delay$delays $top_entry $place_x $place_y]]
      lappend delay_nets [[lindex $top_entry 0] getNet]
      set ::last_delay top_clock_delay$delays
    } else {
      set lane_entry [list [::delay_ahead $master lane_clock_delay$delays $lane_entry $place_x $place_y]]
      lappend delay_nets [[lindex $lane_entry 0] getNet]
      set ::last_delay lane_clock_delay$delays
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
# A delay buffer is nearly as coarse a step as the 0.2 ns that the balance
# must meet, so the last one then takes whichever size of buffer leaves the
# smallest gap.
if {$::delays > 0} {
  set last [$block findInst $::last_delay]
  set best [list [expr {abs($gap)}] [[$last getMaster] getName]]
  foreach size {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_8 sg13g2_buf_16} {
    $last swapMaster [[ord::get_db] findMaster $size]
    lassign [::arrival_gap $lane_pins $lane_insertion] trial top lanes
    if {abs($trial) < [lindex $best 0]} {
      set best [list [expr {abs($trial)}] $size]
    }
  }
  $last swapMaster [[ord::get_db] findMaster [lindex $best 1]]
  lassign [::arrival_gap $lane_pins $lane_insertion] gap top lanes
  puts "balance: the last delay buffer, $::last_delay, is [lindex $best 1]"
}
foreach net $::delay_nets { lappend trunk $net }
# The port budgets are counted again from the balanced arrivals
read_sdc $::env(TOP_SDC_PATH)
puts [format "balance: %d delay buffers; lane pins at %.3f ns, lane registers near %.3f ns, top registers at %.3f ns, gap %.3f ns (slow)" \
  $::delays $lanes [expr {$lanes + $lane_insertion}] $top $gap]
if {$lanes > 2.5} {
  puts [format "balance: the lane pins are reached at %.3f ns, later than the 2.5 ns planned" $lanes]
}

# TRUNK RULE
# The trunk above, the builder's first two buffer levels below it, and the
# net from each of the other clock pins with its first two levels are routed
# at twice the minimum width and spacing on Metal4 and Metal5. Only these nets
# keep the layers (clock_layers.tcl); the tree's branches and leaves route on
# the lower metals too.
set rule {Metal1:Metal3 *1 Metal4:Metal5 *2 TopMetal1:TopMetal2 *1}
create_ndr -name clock_trunk -width $rule -spacing $rule

proc ::buffer_levels {nets depth} {
  set found {}
  set level $nets
  for {set index 0} {$index < $depth} {incr index} {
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
    lappend found {*}$level
  }
  return $found
}

set root_nets [lmap term $top_roots {
  set output [[$term getInst] findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  $output getNet
}]
lappend trunk {*}$root_nets {*}[::buffer_levels $root_nets 1]
foreach port {clk_fabric clk_reg} {
  set net [[$block findBTerm $port] getNet]
  lappend trunk $net {*}[::buffer_levels [list $net] 2]
}
foreach net [lsort -unique $trunk] {
  $net setSigType CLOCK
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "clock trunk: [llength [lsort -unique $trunk]] nets at twice the minimum width"

# SCAN MODE NET
# The flow holds scan_mode at its functional value, and placement's repair
# then leaves its net unbuffered (10 ns of slew across the die), although it
# reaches every reset synchronizer and stage. It is released for one repair.
unset_case_analysis [get_ports scan_mode]
repair_design_helper
set_case_analysis 0 [get_ports scan_mode]

# REPAIR
# The tree is written before the repair, so that its arrivals can be read
# when the repair's legalization fails, as it did on 18 cells after 2,755
# hold buffers at 1f5342a.
orfs_write_db $::env(RESULTS_DIR)/4_1_tree.odb

# The tree's own cells are legalized ahead of the repair, so that the repair
# starts from legal places and only its own cells move after it.
if {[catch {detailed_placement} message]} {
  orfs_write_db $::env(RESULTS_DIR)/4_1_repair_error.odb
  error "post_cts: legalization of the tree failed: $message"
}
source $::env(TOP_HOOKS)/eco_nets.tcl
source $::env(TOP_HOOKS)/legalize.tcl
source $::env(TOP_HOOKS)/rebuffer_chains.tcl
set before [::cell_places $block]

# Setup is repaired first. On the build of 7c5145a's RTL the repair left
# 18 chains of 3 to 47 rebuffer cells (rebuffer_chains.tcl). Taking them out
# of its legalized result alone took acc_re[1] (-2.72 ns) off the worst
# endpoints, but other nets that they had buffered then read worse (worst
# -2.49 ns, TNS -587 to -651 ns), so repair_design gives those nets
# repeaters and setup is repaired once more (-1.650 ns, TNS -425 ns after
# the first repair; -1.681 ns, TNS -352 ns after the second). The second
# repair's own short chains (3 to 8 cells) stay: taken out without a third
# repair, they left -2.10 ns. Hold is repaired last.
repair_timing_helper -setup
::remove_rebuffer_chains $block 3 cts
estimate_parasitics -placement
repair_design_helper
repair_timing_helper -setup
estimate_parasitics -placement
report_wns
report_tns
repair_timing_helper -hold

# LEGALIZE THE REPAIR
# The repair puts its buffers where the spine's rows may be full. On the
# build of 7c5145a's RTL (flow of 2be9e0f) the legalization moved six of its
# sg13g2_buf_8 wire buffers by 81 to 352 um, and one of them made engine 1's
# acc_re[1] the worst endpoint: -2.72 ns once legalized, against -1.650 ns
# in the repair's own timing, while the next endpoints kept their slack. As
# on the routed stages, only new and resized cells move (legalize.tcl): a
# resize that lengthens its nets by more than LEGALIZE_WIRE goes back, and
# such a new buffer is made one size smaller. A new buffer, other than a
# hold buffer, whose nets are still that much longer is taken out again,
# since its net was better without it.
set chosen [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] || [string match hold* $name]} continue
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] eq "CLOCK"} continue
  dict set chosen $name [::legalize_wire_of $inst]
}
# Should the locked rows leave the new cells no room, every cell may move
# again, as before this rule.
set movable [lmap inst [$block getInsts] { if {[$inst getPlacementStatus] ne "PLACED"} continue; set inst }]
if {[catch {::legalize_changed $block $before cts} message]} {
  puts "cts: legalization of the repair's cells alone failed ($message); every cell moves"
  foreach inst $movable { $inst setPlacementStatus PLACED }
  if {[catch {detailed_placement} message]} {
    orfs_write_db $::env(RESULTS_DIR)/4_1_repair_error.odb
    error "post_cts: legalization after the repair failed: $message"
  }
}
set unit [expr {double([$block getDbUnitsPerMicron])}]
set far {}
dict for {name wire} $chosen {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  set grown [expr {([::legalize_wire_of $inst] - $wire) / $unit}]
  if {$grown > $::legalize_wire} {
    puts [format "cts: %s (%s), its nets %.1f um longer than where the repair put it; taken out" \
      $name [[$inst getMaster] getName] $grown]
    lappend far $inst
  }
}
# Taken out in the database: remove_buffers, given a name that the timer
# does not find (the database's escaped brackets), strips every buffer of
# the design, the clock tree too, as it did on the first run of this rule.
::bypass_buffers $block $far "cts: repair buffers after legalization,"
check_placement -verbose
global_connect
