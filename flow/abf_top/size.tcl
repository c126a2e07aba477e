# SIZING: the last stage on the routed top mostly resizes cells. Resizing
# keeps every net and so the wire that was extracted for it, and every size
# is chosen on extracted wires. The repair and ECO rounds before it add
# buffers, which are timed without wires until they are routed, and each of
# their reroutes gave back part of what they mended
# (runs/top_routing_capacity.rst). The stage adds a buffer only after a
# driver that has no larger size, and its one reconnection is the clock
# change of clock_eco.tcl.
#
# SIZE_DATABASE names the database, written back in place, and its SPEFs
# (route_parasitics.tcl) are read in both sessions. Two sessions run:
#   SIZE_MODE=func  sizes for setup in the functional mode, then upsizes the
#                   drivers of nets over their slew or capacitance limit, and
#                   writes the new sizes to a list, not to the database;
#   SIZE_MODE=shift loads the shift-mode constraints, under which rst_core_n
#                   reaches every reset pin through the bypassed reset
#                   stages within 7.272 ns, applies the list, sizes for the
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
} else {
  error "size: SIZE_MODE is '$mode', not func or shift"
}
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(TOP_HOOKS)/route_layers.tcl
read_spef -corner slow $::env(OBJECTS_DIR)/${stem}_slow.spef
read_spef -corner fast $::env(OBJECTS_DIR)/${stem}_fast.spef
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

# Every resize marks its nets for the global router, which holds no routes
# and crashed on the first resize (Signal 11 in GlobalRouter::addDirtyNet)
# until incremental routing was started; the functional session never ends
# it, since it writes no database.
set sizes_file $::env(OBJECTS_DIR)/${stem}_func_sizes.tcl
if {$mode eq "func"} {
  set before [::cell_places $block]
  global_route -start_incremental
} else {
  remove_fillers
  set before [::cell_places $block]
  set terminals [::net_terminals $block]
  global_route -start_incremental
  # The functional session's sizes
  set func_sizes {}
  set func_buffers {}
  source $sizes_file
  foreach {name master} $func_sizes {
    replace_cell [sta::find_instance $name] $master
  }
  puts "size: [expr {[llength $func_sizes] / 2}] sizes of the functional session applied"
  # A buffer beside each driver that the functional session listed
  set count 0
  dict for {name entry} $func_buffers {
    lassign $entry pin x y
    set inst [$block findInst $name]
    set net [get_nets -of_objects [[::timer_inst $inst] find_pin $pin]]
    set unit [expr {double([$block getDbUnitsPerMicron])}]
    insert_buffer -net $net -buffer_cell $::buffer_cell -buffer_name size_slew \
      -location [list [expr {$x / $unit}] [expr {$y / $unit}]]
    incr count
  }
  puts "size: $count buffers inserted after drivers with no larger size"
}
::size_report BEFORE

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
  set fh [open $report]
  while {[gets $fh line] >= 0} {
    if {![regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+-[0-9.e]+ \(VIOLATED\)} $line -> name]} continue
    incr pins
    set found [::find_pin_by_name $name]
    if {$found eq "" || [lindex $found 1] eq ""} {
      close $fh
      error "size: no pin or port named $name in $report"
    }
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
  close $fh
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
  puts $out [list set func_sizes $sizes]
  puts $out [list set func_buffers $::to_buffer]
  close $out
  puts "size: [expr {[llength $sizes] / 2}] cells resized in the functional mode"
  exit
}

# CLOCK ECO
source $::env(TOP_HOOKS)/clock_eco.tcl

# LEGALIZE
# Only resized and moved cells move, so that the nets of every other cell
# keep their wires.
set locked {}
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    if {![string match size_slew* [lindex [split $name /] end]]} {
      error "size: cell $name is new, and this stage adds only buffers after drivers"
    }
    incr resized
    continue
  }
  if {[dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    incr resized
    continue
  }
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
puts "size: $resized cells resized in both sessions or moved"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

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
