# SIZING: the last stage on the routed top mostly resizes cells. Resizing
# keeps every net and so the wire that was extracted for it, and every size
# is chosen on extracted wires. The repair and ECO rounds before it add
# buffers, which are timed without wires until they are routed, and each of
# their reroutes gave back part of what they mended
# (runs/top_routing_capacity.rst). The stage adds a buffer only after a
# driver that has no larger size, takes delay buffers out of chains on
# failing paths, and its one other reconnection is the clock change of
# clock_eco.tcl.
#
# SIZE_DATABASE names the database, written back in place, and its SPEFs
# (route_parasitics.tcl) are read in both sessions. Two sessions run:
#   SIZE_MODE=func  chooses the delay chains to trim, sizes for setup in the
#                   functional mode, upsizes the drivers of nets over their
#                   slew or capacitance limit, and writes the choices and
#                   sizes to a list, not to the database;
#   SIZE_MODE=shift loads the shift-mode constraints, under which rst_core_n
#                   reaches every reset pin through the bypassed reset
#                   stages within 7.272 ns, with the lanes' share of that
#                   bound taken off at their pins, applies the list, sizes for the
#                   reset paths, makes the clock changes of clock_eco.tcl,
#                   then legalizes the resized and moved cells, routes
#                   their nets again and fills.
# The list is applied inside the second session's incremental global route,
# so that the router sees every resized cell's nets as changed.
# The flow's constraints hold scan_mode at its functional value, so no stage
# before this one sees the shift-mode reset paths (abf_top.flow.sdc).
source $::env(SCRIPTS_DIR)/load.tcl
set database $::env(SIZE_DATABASE)
set mode $::env(SIZE_MODE)
set stem [file rootname $database]

if {$mode eq "func"} {
  load_design $database 5_1_grt.sdc
} elseif {$mode eq "shift"} {
  # load_design reads its constraints from the results folder only
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/$database
  read_sdc $::env(PROJECT_ROOT)/flow/constraints/abf_top.shift.sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
  # THE LANES' SHARE OF THE RESET BOUND
  # In shift, rst_core_n runs from its port through the top's bypassed
  # reset stage and each lane's to the lane's reset pins, all within the
  # bound of 7.272 ns. Timed alone, the top sees only the lane's pin, where
  # its timing view puts a setup time of -0.752 ns at slow, and at 30a7014
  # the flat check (make flat-timing) read -0.969 ns at 3,829 reset pins
  # inside the lanes while the top passed. The lane takes 4.856 ns from its
  # pin to its latest reset pin and 0.328 ns of recovery there, 5.184 ns in
  # all, so the top has 7.272 - 5.184 = 2.088 ns to each lane's pin, which
  # is a bound of 2.088 - 0.752 = 1.336 ns against the lane's view. This
  # bound is the flow's own budget and not part of the mode's constraints.
  set_max_delay 1.336 -ignore_clock_latency -from [get_ports rst_core_n] \
    -to [get_pins {u_lane0/rst_core_n u_lane1/rst_core_n u_lane2/rst_core_n u_lane3/rst_core_n}]
} else {
  error "size: SIZE_MODE is '$mode', not func or shift"
}
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(TOP_HOOKS)/route_layers.tcl
proc ::read_parasitics {stem} {
  read_spef -corner slow $::env(OBJECTS_DIR)/${stem}_slow.spef
  read_spef -corner fast $::env(OBJECTS_DIR)/${stem}_fast.spef
}
source $::env(TOP_HOOKS)/eco_nets.tcl
set block [ord::get_db_block]

proc ::size_report {label} {
  puts "size $::mode $label"
  report_tns
  report_wns
  report_worst_slack -max
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# HELPERS
# A pin's name as report_check_types prints it: the instance path before
# the last slash, unescaped, and the pin after it; a name without a slash is
# a port.
proc ::find_pin_by_name {name} {
  set slash [string last / $name]
  if {$slash < 0} {
    return [list port [get_ports -quiet $name]]
  }
  set inst [sta::find_instance [string range $name 0 [expr {$slash - 1}]]]
  if {$inst eq "" || $inst eq "NULL"} { return {} }
  set pin [$inst find_pin [string range $name [expr {$slash + 1}] end]]
  if {$pin eq "" || $pin eq "NULL"} { return {} }
  return [list pin $pin]
}

# The next larger cell of the same function, none if there is none or it is
# not to be used
proc ::next_size {master} {
  if {![regexp {^(.*)_(\d+)$} $master -> base size]} { return {} }
  set best {}
  set best_size 0
  foreach cell [get_lib_cells */${base}_*] {
    set name [get_name $cell]
    if {![regexp "^[string map {. \\.} $base]_(\\d+)\$" $name -> candidate]} continue
    if {$candidate <= $size} continue
    set banned 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} { set banned 1 }
    }
    if {$banned} continue
    if {$best eq "" || $candidate < $best_size} {
      set best $name
      set best_size $candidate
    }
  }
  return $best
}

# The driving cell of a pin's net, or of a port's net, and the net, from the
# database; the timer's names carry no escapes, the database's do, so a pin's
# net is mapped through the timer's objects. Returns the reason when there is
# no cell to resize.
proc ::driver_of {kind object} {
  if {$kind eq "port"} {
    set bterm [$::block findBTerm [get_full_name $object]]
    if {$bterm eq "NULL"} { error "size: port [get_full_name $object] is not in the database" }
    set net [$bterm getNet]
  } else {
    set net [sta::sta_to_db_net [get_nets -of_objects $object]]
  }
  if {$net eq "" || $net eq "NULL"} { error "size: no net found for [get_full_name $object]" }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return [list [$term getInst] $net] }
  }
  return [list {} $net]
}

# The worst hold slack through a cell's output pins, over both corners
proc ::output_hold_slack {timer_inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects $timer_inst -filter "direction == output"] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

# The timer's cell for a database cell; its name has no escapes, and it must
# map back to the same cell
proc ::timer_inst {inst} {
  set timer_inst [sta::find_instance [string map {\\ {}} [$inst getName]]]
  if {$timer_inst eq "" || $timer_inst eq "NULL" || [sta::sta_to_db_inst $timer_inst] ne $inst} {
    error "size: the timer does not find cell [$inst getName]"
  }
  return $timer_inst
}

# A larger driver is faster, and on the routed top at 318998b one upsized
# buffer ahead of an SRAM address pin left hold at fast 0.3 ps short at
# sign-off. A resize is therefore taken back when it brings the worst hold
# slack at the cell's outputs below HOLD_FLOOR; the flow's timing read hold
# 0.03 ns better than sign-off on that database.
set ::hold_floor 0.04

# Drivers of a net over its limit that have no larger size, and whose
# output has setup slack to spare in the functional mode, get a buffer
# after them in the shift session (BUFFER_SLACK: a buffer costs about
# 0.1 ns at slow). The buffer sits beside the driver, or beside the pin
# when the pin over its limit is an SRAM's (limit 0.6 ns): those nets are
# driven by hold delay cells, and a buffer beside such a cell shortened the
# path, and sign-off read hold at slow 0.069 ns short at an SRAM data pin.
set ::buffer_slack 0.3
set ::buffer_cell sg13g2_buf_8
set ::to_buffer [dict create]

# A logic gate with no larger size that drives its net over the limit
# drives a long wire from a weak output. A buffer beside it leaves the gate
# only the buffer's input to drive, so the gate's own delay falls by about
# what the buffer adds, and such a driver is buffered when its output has
# LOGIC_BUFFER_SLACK to spare. At 30a7014 sign-off read 0.631 ns of slew at
# u_solver/g_bank[1].u_bank/u_macro/A_BM[2], driven by an sg13g2_o21ai_1
# with 0.097 ns of setup slack, which BUFFER_SLACK left alone.
set ::logic_buffer_slack 0.03

# SRAM INPUT SLEW
# Sign-off extracts more capacitance than the flow on some SRAM input nets:
# at 30a7014 three steering A_DIN pins read up to 0.618 ns at sign-off,
# over the macro's 0.595 ns, and within it on the flow's extraction. The
# SRAMs' input pins are therefore held to SRAM_SLEW_TARGET here.
set ::sram_slew_target 0.55

# BUFFER CHAINS ON FAILING PATHS
# The tree stage's repair (post_cts.tcl) left 37 buffers in series within
# about 60 um on one engine's path into acc_re[1], 4.6 ns at slow, where
# sign-off read setup -0.957 ns at a8e767c and hold +2.01 ns through them at
# fast. A chain here is a run of buffers or delay cells, each the only load
# of the one before, whose output fails setup and whose driver and last
# load lie within CHAIN_SPAN um; farther apart, its buffers are repeaters.
# A single delay cell is a chain of its own: on the layout of a6d57a2 the
# worst setup path (-1.102 ns at slow) ran through one sg13g2_dlygate4sd3_1
# of 0.691 ns that an earlier hold repair had put ahead of a bank SRAM's
# A_DIN[48], where sign-off read 0.558 ns of hold at fast with the cell's
# 0.249 ns in it.
# Its cells are taken out, the slowest first, while the worst hold path
# through it keeps HOLD_KEEP at both corners with their least delays taken
# off. The functional session chooses them, and the shift session takes
# them out before it reads the parasitics.
set ::hold_keep 0.1
set ::chain_span 100

# The earliest arrival of each transition at a pin, by corner (scene)
proc ::early_arrivals {pin} {
  set found [dict create]
  set vertex [lindex [$pin vertices] 0]
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge min]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) } [$path tag] -> scene]} continue
      set key [list $scene $edge]
      if {![dict exists $found $key] || [$path arrival] < [dict get $found $key]} {
        dict set found $key [$path arrival]
      }
    }
    $paths finish
  }
  return $found
}

# A cell's least delay at a corner, the larger of rise and fall, in seconds
proc ::cell_delay {name scene} {
  set before [::early_arrivals [get_pins $name/A]]
  set after [::early_arrivals [get_pins $name/X]]
  set delay 0.0
  set found 0
  foreach edge {rise fall} {
    set key [list $scene $edge]
    if {[dict exists $before $key] && [dict exists $after $key]} {
      set delay [expr {max($delay, [dict get $after $key] - [dict get $before $key])}]
      set found 1
    }
  }
  if {!$found} { error "size: no early arrival at $name at the $scene corner" }
  return $delay
}

# The worst hold path through a pin at a corner: its slack in seconds and
# the names of its pins
proc ::corner_hold {pin scene} {
  set ends [find_timing_paths -through $pin -path_delay min -scenes $scene]
  if {![llength $ends]} { return {} }
  set end [lindex $ends 0]
  list [$end slack] [lmap p [[$end path] pins] { get_full_name $p }]
}

# The chains, as lists of timer cell names from the first to the last
proc ::failing_chains {block} {
  set member [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} continue
    if {[$inst isDoNotTouch]} continue
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    if {$input eq "NULL" || $output eq "NULL"} continue
    if {[$input getSigType] eq "CLOCK" || [$output getSigType] eq "CLOCK"} continue
    if {[$input isDoNotTouch] || [$output isDoNotTouch] || [llength [$output getBTerms]]} continue
    set loads [lmap term [$output getITerms] {
      if {![$term isInputSignal] || [string match sg13g2_antenna* [[[$term getInst] getMaster] getName]]} continue
      set term
    }]
    if {[llength $loads] != 1} continue
    set name [string map {\\ {}} [$inst getName]]
    set slack [get_property [get_pins $name/X] slack_max]
    if {$slack eq "" || $slack >= 0.0} continue
    dict set member [$inst getName] [list $name [[lindex $loads 0] getInst]]
  }
  # A chain starts at a member that no member drives
  set driven [dict create]
  dict for {key entry} $member {
    dict set driven [[lindex $entry 1] getName] 1
  }
  set chains {}
  dict for {key entry} $member {
    if {[dict exists $driven $key]} continue
    set chain {}
    set next $key
    while {[dict exists $member $next]} {
      lassign [dict get $member $next] name load
      lappend chain $name
      set next [$load getName]
    }
    # One delay cell alone counts too: it is never a repeater
    if {[llength $chain] < 2 && ![string match *dlygate* [[[$block findInst $key] getMaster] getName]]} continue
    # A chain that spans a long wire holds repeaters, not delay
    set source {}
    foreach term [[[[$block findInst $key] findITerm A] getNet] getITerms] {
      if {[$term isOutputSignal]} { set source [$term getInst] }
    }
    if {$source eq ""} continue
    set from [$source getBBox]
    set to [$load getBBox]
    set span [expr {abs([$from xMin] - [$to xMin]) + abs([$from yMin] - [$to yMin])}]
    if {$span > $::chain_span * [$block getDbUnitsPerMicron]} continue
    lappend chains $chain
  }
  return $chains
}

# Chooses the cells to take out of each chain, longest chain first. Two
# chains on one hold path would spend its slack twice, so a chain is kept
# whole when a cell of another trimmed chain lies on its hold paths.
proc ::chain_removals {block} {
  set chains [lsort -command {apply {{a b} { expr {[llength $b] - [llength $a]} }}} [::failing_chains $block]]
  set member [dict create]
  foreach chain $chains {
    foreach name $chain { dict set member $name 1 }
  }
  set removals {}
  set touched [dict create]
  foreach chain $chains {
    set last [get_pins [lindex $chain end]/X]
    set budget [dict create]
    set cells $chain
    foreach scene {slow fast} {
      set found [::corner_hold $last $scene]
      if {![llength $found]} { error "size: no hold path through [lindex $chain end]/X at $scene" }
      lassign $found slack path_pins
      dict set budget $scene [expr {$slack - $::hold_keep * 1e-9}]
      foreach pin $path_pins {
        set cell [string range $pin 0 [expr {[string last / $pin] - 1}]]
        if {[dict exists $member $cell]} { lappend cells $cell }
      }
    }
    if {[llength [lmap cell $cells { if {![dict exists $touched $cell]} continue; set cell }]]} {
      puts "size: chain of [llength $chain] to [lindex $chain end] shares a hold path with a trimmed chain; kept"
      continue
    }
    set delays [lmap name $chain {
      list $name [::cell_delay $name slow] [::cell_delay $name fast]
    }]
    set taken {}
    set used_slow 0.0
    set used_fast 0.0
    foreach cell [lsort -real -decreasing -index 1 $delays] {
      lassign $cell name slow fast
      if {$used_slow + $slow > [dict get $budget slow] || $used_fast + $fast > [dict get $budget fast]} continue
      set used_slow [expr {$used_slow + $slow}]
      set used_fast [expr {$used_fast + $fast}]
      lappend taken $name
    }
    puts [format "size: chain of %d to %s, hold %.3f/%.3f ns at slow/fast, %d taken out (%.3f/%.3f ns)" \
      [llength $chain] [lindex $chain end] \
      [expr {([dict get $budget slow] + $::hold_keep * 1e-9) * 1e9}] [expr {([dict get $budget fast] + $::hold_keep * 1e-9) * 1e9}] \
      [llength $taken] [expr {$used_slow * 1e9}] [expr {$used_fast * 1e9}]]
    if {![llength $taken]} continue
    foreach cell $cells { dict set touched $cell 1 }
    lappend removals {*}$taken
  }
  return $removals
}

# Takes the listed cells out, each one's loads moved to its input net, and
# returns their database names. The timer must hold no parasitics yet: the
# functional session's first trial took cells out after reading them, and
# OpenROAD stopped (Signal 11) in the next report.
proc ::remove_chain_cells {block names} {
  set removed [dict create]
  foreach name $names {
    set inst [sta::sta_to_db_inst [sta::find_instance $name]]
    if {$inst eq "" || $inst eq "NULL"} { error "size: chain cell $name is not in the database" }
    dict set removed [$inst getName] 1
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach term [$output getITerms] {
      if {[$term getInst] eq $inst} continue
      $term disconnect
      $term connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  puts "size: [llength $names] chain cells taken out"
  return $removed
}

# Every resize marks its nets for the global router, which holds no routes
# and crashed on the first resize (Signal 11 in GlobalRouter::addDirtyNet)
# until incremental routing was started; the functional session never ends
# it, since it writes no database.
set sizes_file $::env(OBJECTS_DIR)/${stem}_func_sizes.tcl
if {$mode eq "func"} {
  set before [::cell_places $block]
  global_route -start_incremental
  ::read_parasitics $stem
  set removals [::chain_removals $block]
} else {
  remove_fillers
  set before [::cell_places $block]
  set terminals [::net_terminals $block]
  global_route -start_incremental
  # The functional session's chain cells and sizes
  set func_removals {}
  set func_sizes {}
  set func_buffers {}
  source $sizes_file
  set removed [::remove_chain_cells $block $func_removals]
  ::read_parasitics $stem
  foreach {name master} $func_sizes {
    if {[dict exists $removed $name]} continue
    replace_cell [sta::find_instance $name] $master
  }
  puts "size: [expr {[llength $func_sizes] / 2}] sizes of the functional session applied"
  # A buffer beside each driver that the functional session listed
  set count 0
  dict for {name entry} $func_buffers {
    if {[dict exists $removed $name]} continue
    lassign $entry pin x y cell prefix
    if {$cell eq ""} {
      set cell $::buffer_cell
      set prefix size_slew
    }
    set inst [$block findInst $name]
    set net [get_nets -of_objects [[::timer_inst $inst] find_pin $pin]]
    set unit [expr {double([$block getDbUnitsPerMicron])}]
    insert_buffer -net $net -buffer_cell $cell -buffer_name $prefix \
      -location [list [expr {$x / $unit}] [expr {$y / $unit}]]
    incr count
  }
  puts "size: $count buffers inserted after drivers with no larger size"
}
::size_report BEFORE

# SLOW DRIVERS ON FAILING PATHS
# After sizing at a8e767c the failing paths still carried single-size cells
# (sg13g2_a221oi_1, sg13g2_nand4_1, sg13g2_xnor2_1) that drive 30 to 40 fF
# of wire at 0.55 to 0.65 ns of slew, up to 0.85 ns a stage, and no larger
# size exists. Each such driver on a failing path gets a buffer beside it
# in the shift session, so that it drives only the buffer's input.
set ::setup_buffer_cell sg13g2_buf_4
if {$mode eq "func"} {
  # The paths are chosen before sizing, and every path's pins are read
  # before the first property: placed after sizing, this step stopped
  # OpenROAD (Signal 11) on its first run.
  set slow_drivers 0
  set path_pins {}
  foreach end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    lappend path_pins [[$end path] pins]
  }
  foreach pins $path_pins {
    foreach pin $pins {
      if {[get_property $pin direction] ne "output"} continue
      set slew [get_property $pin slew_max]
      if {$slew eq "" || $slew < 0.4} continue
      set timer_inst [get_cells -of_objects $pin]
      set inst [sta::sta_to_db_inst $timer_inst]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
      if {[dict exists $::to_buffer [$inst getName]]} continue
      if {[::next_size [[$inst getMaster] getName]] ne ""} continue
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} continue
      if {[::output_hold_slack $timer_inst] < 0.1} continue
      dict set ::to_buffer [$inst getName] [list [lindex [split [get_full_name $pin] /] end] {*}[$inst getLocation] $::setup_buffer_cell size_setup]
      incr slow_drivers
    }
  }
  puts "size: $slow_drivers slow drivers on failing paths to be buffered in the shift session"
}

# SETUP (recovery counts as a setup check)
# The shift session aims 0.1 ns above zero: on its first run it ended at 0
# and sign-off read -0.030 ns of shift recovery on 21 reset pins. No other
# shift path comes near, since shift runs at 40 ns.
set margin [expr {$mode eq "shift" ? 0.1 : 0}]
::hold_clock_nets $block 1
repair_timing -setup -setup_margin $margin -repair_tns 100 -match_cell_footprint \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap -verbose

# SLEW AND CAPACITANCE
# One pass: every violating pin names its net's driver, and each driver that
# has a larger size takes the next one. Clock nets are the tree's and stay.
# Returns the number of cells resized. A line that names a pin and cannot be
# matched to one stops the stage.
proc ::upsize_pass {pass} {
  set report $::env(REPORTS_DIR)/5_4_size_checks_$pass.rpt
  report_check_types -max_slew -max_capacitance -violators > $report
  set drivers [dict create]
  set kept [dict create]
  set at_macro [dict create]
  set pins 0
  set over {}
  set fh [open $report]
  while {[gets $fh line] >= 0} {
    if {![regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+-[0-9.e]+ \(VIOLATED\)} $line -> name]} continue
    set found [::find_pin_by_name $name]
    if {$found eq "" || [lindex $found 1] eq ""} {
      close $fh
      error "size: no pin or port named $name in $report"
    }
    lappend over $found
  }
  close $fh
  set sram_pins 0
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match RM_IHPSG13* [[$inst getMaster] getName]]} continue
    set timer_inst [::timer_inst $inst]
    foreach term [$inst getITerms] {
      if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
      set pin [$timer_inst find_pin [[$term getMTerm] getName]]
      set slew [get_property $pin slew_max]
      if {$slew eq "" || $slew <= $::sram_slew_target} continue
      if {[lsearch -exact $over [list pin $pin]] >= 0} continue
      lappend over [list pin $pin]
      incr sram_pins
    }
  }
  puts "size: pass $pass, $sram_pins SRAM input pins over [format %.2f $::sram_slew_target] ns and within their limit"
  foreach found $over {
    incr pins
    lassign [::driver_of {*}$found] inst net
    if {$inst eq ""} {
      dict set kept [$net getName] "no driving cell (port or macro)"
      continue
    }
    if {[$net getSigType] eq "CLOCK"} {
      dict set kept [$inst getName] "drives a clock net"
      continue
    }
    dict set drivers [$inst getName] [list $inst $net]
    # A violating macro pin takes the buffer beside it (see below)
    if {[lindex $found 0] eq "pin"} {
      set load [sta::sta_to_db_pin [lindex $found 1]]
      if {$load ne "NULL" && ![$load isOutputSignal] && [[[$load getInst] getMaster] isBlock]} {
        set box [$load getBBox]
        dict set at_macro [$inst getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  set resized 0
  set changes {}
  dict for {name entry} $drivers {
    lassign $entry inst net
    set master [[$inst getMaster] getName]
    if {[$inst isDoNotTouch]} {
      dict set kept $name "$master, dont-touch"
      continue
    }
    set timer_inst [::timer_inst $inst]
    set bigger [::next_size $master]
    if {$bigger eq ""} {
      set term {}
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} { set term $candidate }
      }
      set slack [get_property [$timer_inst find_pin [[$term getMTerm] getName]] slack_max]
      if {[$inst getMaster] ne "NULL" && [[$inst getMaster] isBlock]} {
        dict set kept $name "$master, a macro"
      } elseif {$slack ne "" && $slack > $::logic_buffer_slack && ![regexp {_buf_|dlygate} $master]} {
        dict set ::to_buffer $name [list [[$term getMTerm] getName] {*}[$inst getLocation]]
        dict set kept $name "$master, no larger size, a logic gate; buffered beside it in the shift session"
      } elseif {$slack ne "" && $slack > $::buffer_slack} {
        if {[dict exists $at_macro $name]} {
          set place [dict get $at_macro $name]
        } else {
          set place [$inst getLocation]
        }
        dict set ::to_buffer $name [list [[$term getMTerm] getName] {*}$place]
        dict set kept $name "$master, no larger size; buffered in the shift session"
      } else {
        dict set kept $name "$master, no larger size, setup slack $slack ns"
      }
      continue
    }
    lappend changes $inst $timer_inst $master [::output_hold_slack $timer_inst]
    replace_cell $timer_inst $bigger
    incr resized
  }
  foreach {inst timer_inst master hold_before} $changes {
    set hold_after [::output_hold_slack $timer_inst]
    if {$hold_after < $::hold_floor && $hold_after < $hold_before} {
      replace_cell $timer_inst $master
      incr resized -1
      dict set kept [$inst getName] "$master, hold [format %.3f $hold_after] ns once resized"
    }
  }
  dict for {name reason} $kept {
    puts "size: pass $pass keeps $name: $reason"
  }
  puts "size: pass $pass, $pins pins over, [dict size $drivers] drivers, $resized resized"
  return $resized
}

if {$mode eq "func"} {
  for {set pass 1} {$pass <= 4} {incr pass} {
    if {[::upsize_pass $pass] == 0} break
  }
}

::hold_clock_nets $block 0
::size_report AFTER

if {$mode eq "func"} {
  set sizes {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $before $name]} {
      error "size: cell $name is new, and this stage adds none"
    }
    if {[lindex [dict get $before $name] 0] ne $master} {
      lappend sizes $name $master
    }
  }
  set out [open $sizes_file w]
  puts $out "# Written by size.tcl (SIZE_MODE=func): cell and new size"
  puts $out [list set func_removals $removals]
  puts $out [list set func_sizes $sizes]
  puts $out [list set func_buffers $::to_buffer]
  close $out
  puts "size: [expr {[llength $sizes] / 2}] cells resized in the functional mode"
  exit
}

# CLOCK ECO
source $::env(TOP_HOOKS)/clock_eco.tcl

# LEGALIZE
# Only resized, new and moved cells move (legalize.tcl)
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    if {![regexp {^(size_(slew|setup)|clock_split)} [lindex [split $name /] end]]} {
      error "size: cell $name is new, and this stage adds only buffers after drivers and clock_eco.tcl's"
    }
    incr resized
    continue
  }
  if {[dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    incr resized
  }
}
puts "size: $resized cells resized in both sessions or moved"
source $::env(TOP_HOOKS)/legalize.tcl
::legalize_changed $block $before size

# ROUTE AGAIN
puts "size: [::reroute_changed_nets $block $before $terminals] nets routed again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_size.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/5_size_drc.rpt -verbose 1
# One repair and reroute left a scan enable net over its antenna ratio on
# the first runs (422.9 against 200 on Metal3), so up to three are run
for {set round 1} {$round <= 3} {incr round} {
  if {![repair_antennas]} break
  detailed_route -output_drc $::env(REPORTS_DIR)/5_size_drc.rpt -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/size_antennas.log
if {![design_is_routed]} {
  error "size: unrouted nets are left"
}

# FILL
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/$database
