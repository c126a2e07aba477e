# ELECTRICAL: the slew and capacitance limits are mended once more on the
# extracted wires of the hold stage's result, ahead of the trunk stage.
#
# Each stage after sizing routes the nets that it changed again, and a net
# rerouted beside new cells can come out longer. The whole sign-off run on
# the database built by the flow of f73f1b0 read 20 slew pins over at slow:
# clock-gate enables (SCE and GATE) of one engine and one link receiver at
# up to 0.942 ns against 0.8 ns, behind sg13g2_buf_1 and sg13g2_buf_4
# drivers whose nets had not changed since sizing, when they were within
# the limit, and a bank SRAM data pin behind an sg13g2_buf_16 on 964 um of
# wire. This stage therefore works with a margin: every pin is held to
# LIMIT_SHARE of the 0.8 ns data limit, and every SRAM input to
# SRAM_SLEW_TARGET at slow (sizing holds them to the same), so that a
# reroute's change stays inside the limit.
#
# Each violating pin names its net's driver. A driver with a larger size
# takes it, unless that leaves under HOLD_FLOOR of hold at its outputs. A
# logic cell with no larger size gets a buffer beside it, which on a
# failing path stays only if the path gets faster. A buffer at its
# largest size on a net of at most three loads gets a second one halfway to
# its loads, and a delay cell one beside it, unless a load holds less than
# REPEATER_HOLD of hold slack, since the repeater shortens the path. Clock
# nets are the tree's and stay.
#
# A buffer whose loads lie further than SPLIT_DISTANCE from it first gives
# its loads beyond that distance a repeater of their own, halfway from the
# buffer to their centre, under the same hold condition, and is then sized
# up as above. The whole sign-off run on the
# database built by the flow of 5100729 read 9 slew pins at up to 0.819 ns,
# all on one engine's scan enable net: an sg13g2_buf_8, which this stage
# had sized up once, driving five clock gates 1,386 um away (half-perimeter),
# whose reroute after the stage came out longer than the extracted wire that
# the stage judged. A repeater at the far loads leaves both nets short.
# ELECTRICAL_DATABASE names the database, written back in place, and its
# SPEFs (route_parasitics.tcl) are read.
source $::env(SCRIPTS_DIR)/load.tcl
set database $::env(ELECTRICAL_DATABASE)
set stem [file rootname $database]
load_design $database 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(TOP_HOOKS)/route_layers.tcl
read_spef -corner slow $::env(OBJECTS_DIR)/${stem}_slow.spef
read_spef -corner fast $::env(OBJECTS_DIR)/${stem}_fast.spef
source $::env(TOP_HOOKS)/eco_nets.tcl
source $::env(TOP_HOOKS)/legalize.tcl
set block [ord::get_db_block]

set ::limit_share 0.9
set ::data_limit 0.8
set ::sram_slew_target 0.55
set ::hold_floor 0.04
set ::repeater_hold 0.15
set ::logic_buffer_slack 0.03
set ::repeater_cell sg13g2_buf_16
set ::beside_cell sg13g2_buf_4
# A register or gate at its largest size on a failing path drives its whole
# net through a buffer beside it where that makes the path faster by
# FAILING_GAIN. On the layout of ef6ba8d one engine's finish_re[3], an
# sg13g2_sdfrbpq_2, drove 324 fF of rerouted wire at 1.07 ns of slew and
# started the worst paths into a bank SRAM (-0.70 ns at sign-off).
set ::failing_beside_cell sg13g2_buf_8
set ::failing_gain 0.02
set ::split_distance 400.0

proc ::electrical_report {label} {
  puts "electrical $label"
  report_tns
  report_wns
  report_worst_slack -max
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
::electrical_report BEFORE

# HELPERS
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

# The worst slack over a timer cell's pins of one direction; {} if none
proc ::cell_slack {cell direction kind} {
  set worst {}
  foreach pin [get_pins -of_objects $cell -filter "direction == $direction"] {
    set slack [get_property $pin slack_$kind]
    if {$slack eq "" || $slack eq "INF" || $slack > 1e20} continue
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc ::timer_inst {inst} {
  set timer_inst [sta::find_instance [string map {\\ {}} [$inst getName]]]
  if {$timer_inst eq "" || $timer_inst eq "NULL" || [sta::sta_to_db_inst $timer_inst] ne $inst} {
    error "electrical: the timer does not find cell [$inst getName]"
  }
  return $timer_inst
}

proc ::pin_center {term} {
  set box [$term getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# The least hold slack over a list of load terminals; {} if none is timed
proc ::loads_hold {loads} {
  set hold {}
  foreach term $loads {
    set pin [[::timer_inst [$term getInst]] find_pin [[$term getMTerm] getName]]
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack eq "INF" || $slack > 1e20} continue
    if {$hold eq "" || $slack < $hold} { set hold $slack }
  }
  return $hold
}

# A repeater for the loads that lie further than SPLIT_DISTANCE from the
# driver, halfway from the driver to their centre; 1 if it was inserted
proc ::split_far_loads {block driver net timer_inst} {
  set unit [expr {double([$block getDbUnitsPerMicron])}]
  lassign [::pin_center $driver] dx dy
  set far {}
  foreach term [$net getITerms] {
    if {$term eq $driver} continue
    lassign [::pin_center $term] x y
    if {(abs($x - $dx) + abs($y - $dy)) / $unit > $::split_distance} { lappend far $term }
  }
  if {[llength $far] == 0} { return 0 }
  set name [[$driver getInst] getName]
  set hold [::loads_hold $far]
  if {$hold ne "" && $hold < $::repeater_hold} {
    puts "electrical: no repeater after $name: hold [format %.3f $hold] ns at a far load"
    return 0
  }
  set lx 0.0
  set ly 0.0
  set pins {}
  foreach term $far {
    lassign [::pin_center $term] x y
    set lx [expr {$lx + $x}]
    set ly [expr {$ly + $y}]
    lappend pins [[::timer_inst [$term getInst]] find_pin [[$term getMTerm] getName]]
  }
  set n [llength $far]
  set timer_net [get_nets -of_objects [$timer_inst find_pin [[$driver getMTerm] getName]]]
  set x [expr {($dx + $lx / $n) / 2.0 / $unit}]
  set y [expr {($dy + $ly / $n) / 2.0 / $unit}]
  lassign [::placeable_point $block $x $y [expr {$dx / $unit}] [expr {$dy / $unit}]] x y
  insert_buffer -net $timer_net -load_pins $pins -buffer_cell $::repeater_cell \
    -buffer_name electrical_split -location [list $x $y]
  puts "electrical: repeater after $name for $n loads beyond [format %.0f $::split_distance] um"
  return 1
}

# PINS OVER THE MARGIN
# The data limit is tightened for the whole design, which the SRAMs' own
# lower limits still undercut, and the SRAM inputs are read one by one.
set_max_transition [expr {$::limit_share * $::data_limit}] [current_design]
proc ::pins_over {block} {
  set report $::env(REPORTS_DIR)/5_6_electrical_checks.rpt
  report_check_types -max_slew -max_capacitance -violators > $report
  set over {}
  set fh [open $report]
  while {[gets $fh line] >= 0} {
    if {![regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+-[0-9.e]+ \(VIOLATED\)} $line -> name]} continue
    set slash [string last / $name]
    # An output port over the limit names the pin that drives its net
    if {$slash < 0} {
      set net [get_nets -quiet $name]
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} {
        close $fh
        error "electrical: no single driver for port $name in $report"
      }
      lappend over [lindex $driver 0]
      continue
    }
    set inst [sta::find_instance [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "" || $inst eq "NULL"} {
      close $fh
      error "electrical: no cell for pin $name in $report"
    }
    set pin [$inst find_pin [string range $name [expr {$slash + 1}] end]]
    if {$pin eq "" || $pin eq "NULL"} {
      close $fh
      error "electrical: no pin named $name in $report"
    }
    lappend over $pin
  }
  close $fh
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match RM_IHPSG13* [[$inst getMaster] getName]]} continue
    set timer_inst [::timer_inst $inst]
    foreach term [$inst getITerms] {
      if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
      set pin [$timer_inst find_pin [[$term getMTerm] getName]]
      set slew [get_property $pin slew_max]
      if {$slew eq "" || $slew <= $::sram_slew_target} continue
      if {[lsearch -exact $over $pin] < 0} { lappend over $pin }
    }
  }
  return $over
}

remove_fillers
set before [::cell_places $block]
set terminals [::net_terminals $block]
global_route -start_incremental
::hold_clock_nets $block 1

set over [::pins_over $block]
set drivers [dict create]
foreach pin $over {
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  if {$net eq "" || $net eq "NULL"} { error "electrical: no net at [get_full_name $pin]" }
  set driver {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { set driver $term }
  }
  if {$driver eq ""} {
    puts "electrical: keeps [$net getName]: no driving cell"
    continue
  }
  dict set drivers [[$driver getInst] getName] [list $driver $net]
}
puts "electrical: [llength $over] pins over the margin, [dict size $drivers] drivers"

set resized 0
set buffered 0
set kept 0
dict for {name entry} $drivers {
  lassign $entry driver net
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[$net getSigType] eq "CLOCK" || [$net getNonDefaultRule] ne "NULL"} {
    puts "electrical: keeps $name: drives a clock net"
    incr kept
    continue
  }
  if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch]} {
    puts "electrical: keeps $name: $master, a macro or dont-touch"
    incr kept
    continue
  }
  set timer_inst [::timer_inst $inst]
  # A buffer with far loads gets a repeater for them, and is still sized up:
  # the wire to the repeater is half the way to those loads, and on the
  # layout of a6d57a2 a repeater behind an sg13g2_buf_1, sg13g2_buf_4 or
  # sg13g2_buf_8 read 0.83 to 0.90 ns at its own input.
  set split 0
  if {[regexp {_buf_} $master] && [::split_far_loads $block $driver $net $timer_inst]} {
    incr buffered
    set split 1
  }
  set bigger [::next_size $master]
  if {$split && $bigger eq ""} continue
  if {$bigger ne ""} {
    set hold_before [::cell_slack $timer_inst output min]
    replace_cell $timer_inst $bigger
    set hold_after [::cell_slack $timer_inst output min]
    if {$hold_after ne "" && $hold_after < $::hold_floor && $hold_after < $hold_before} {
      replace_cell $timer_inst $master
      puts "electrical: keeps $name: $master, hold [format %.3f $hold_after] ns once resized"
      incr kept
      continue
    }
    incr resized
    continue
  }
  set loads [lmap term [$net getITerms] {
    if {$term eq $driver} continue
    set term
  }]
  set unit [expr {double([$block getDbUnitsPerMicron])}]
  set timer_net [get_nets -of_objects [$timer_inst find_pin [[$driver getMTerm] getName]]]
  if {![regexp {_buf_|dlygate} $master]} {
    set slack [::cell_slack $timer_inst output max]
    lassign [$inst getLocation] x y
    if {$slack ne "" && $slack > $::logic_buffer_slack} {
      insert_buffer -net $timer_net -buffer_cell $::beside_cell -buffer_name electrical_beside \
        -location [list [expr {$x / $unit}] [expr {$y / $unit}]]
      incr buffered
      continue
    }
    # On a failing path the buffer stays only where it makes the path faster
    set hold [::cell_slack $timer_inst output min]
    insert_buffer -net $timer_net -buffer_cell $::failing_beside_cell -buffer_name electrical_failing \
      -location [list [expr {$x / $unit}] [expr {$y / $unit}]]
    set output [$timer_inst find_pin [[$driver getMTerm] getName]]
    set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]]
    if {[llength $buffer] != 1} { error "electrical: no single buffer after $name" }
    set slack_after [::cell_slack $timer_inst output max]
    set hold_after [::cell_slack [lindex $buffer 0] output min]
    if {$slack eq "" || $slack_after eq "" || $slack_after < $slack + $::failing_gain
        || ($hold_after ne "" && $hold_after < $::hold_floor && $hold_after < $hold)} {
      remove_buffers $buffer
      puts "electrical: keeps $name: $master, no larger size, setup slack $slack ns, [format %s $slack_after] ns with a buffer"
      incr kept
      continue
    }
    puts "electrical: buffer after $name: $master, setup slack [format %.3f $slack] to [format %.3f $slack_after] ns"
    incr buffered
    continue
  }
  if {[llength $loads] == 0} {
    puts "electrical: keeps $name: $master at its largest size, drives ports only"
    incr kept
    continue
  }
  if {[llength $loads] > 3} {
    puts "electrical: keeps $name: $master at its largest size, [llength $loads] loads"
    incr kept
    continue
  }
  set hold {}
  foreach term $loads {
    set pin [[::timer_inst [$term getInst]] find_pin [[$term getMTerm] getName]]
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack eq "INF" || $slack > 1e20} continue
    if {$hold eq "" || $slack < $hold} { set hold $slack }
  }
  if {$hold ne "" && $hold < $::repeater_hold} {
    puts "electrical: keeps $name: $master at its largest size, hold [format %.3f $hold] ns at a load"
    incr kept
    continue
  }
  lassign [::pin_center $driver] dx dy
  set lx 0.0
  set ly 0.0
  foreach term $loads {
    lassign [::pin_center $term] x y
    set lx [expr {$lx + $x}]
    set ly [expr {$ly + $y}]
  }
  set n [llength $loads]
  set x [expr {($dx + $lx / $n) / 2.0 / $unit}]
  set y [expr {($dy + $ly / $n) / 2.0 / $unit}]
  # A delay cell's output is weak: behind u_out_fifo/u_sram/hold57193 on the
  # layout of a6d57a2, a repeater halfway to the load still read 0.88 ns at
  # its input. The repeater goes beside such a driver instead.
  if {[regexp {dlygate} $master]} {
    set x [expr {$dx / $unit}]
    set y [expr {$dy / $unit}]
  }
  lassign [::placeable_point $block $x $y [expr {$dx / $unit}] [expr {$dy / $unit}]] x y
  insert_buffer -net $timer_net -buffer_cell $::repeater_cell -buffer_name electrical_repeater \
    -location [list $x $y]
  incr buffered
}
puts "electrical: $resized drivers resized, $buffered buffers inserted, $kept kept"
::hold_clock_nets $block 0
::electrical_report AFTER

# LEGALIZE
# Only new and resized cells move (legalize.tcl)
::legalize_changed $block $before electrical

# ROUTE AGAIN
set changed [::reroute_changed_nets $block $before $terminals]
puts "electrical: $changed nets routed again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_electrical.rpt
if {$changed > 0} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_electrical_drc.rpt -verbose 1
  for {set round 1} {$round <= 3} {incr round} {
    if {![repair_antennas]} break
    detailed_route -output_drc $::env(REPORTS_DIR)/5_electrical_drc.rpt -verbose 1
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/electrical_antennas.log
if {![design_is_routed]} {
  error "electrical: unrouted nets are left"
}

# FILL
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/$database
