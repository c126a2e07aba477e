# SESSION SETTINGS
set mode $::env(FLAT_MODE)
set facts [open $::env(FLAT_FACTS) w]
set reports $::env(FLAT_REPORTS)

proc emit {args} {
  puts $::facts [join $args \t]
  flush $::facts
}

proc ns {seconds} {
  format %.4f [expr {$seconds * 1e9}]
}

# LIBRARIES AND NETLISTS
foreach library $::env(FLAT_LIBERTY) {
  read_liberty $library
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design abf_top

# PARASITICS
# The joined SPEF of both levels is read ahead of the constraints, so that the
# port budgets count from the mean arrival of the extracted tree. Every port
# load is set before the constraints ask for an arrival, so no second read is
# needed.
puts "FLAT SPEF BEGIN"
read_spef $::env(FLAT_SPEF)
puts "FLAT SPEF END"

# CONSTRAINTS
set ::env(SIGNOFF_CORNER) $::env(FLAT_CORNER_NAME)
set ::env(SIGNOFF_ROLE) $::env(FLAT_ROLE)
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# ANNOTATION
# A driver without a load (a tree's dummy load, or a lane output that the top
# leaves unread) has nothing to annotate, as in sign-off's own count.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set section ""
set bare 0
set partial 0
set idle 0
foreach line [split $text \n] {
  if {[regexp {Found (\d+) unannotated} $line]} {
    set section bare
    continue
  }
  if {[regexp {Found (\d+) partially unannotated} $line]} {
    set section partial
    continue
  }
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  if {$section eq "bare"} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      set pin [sta::get_port_pin [get_ports $name]]
    }
    set loads 0
    foreach vertex [$pin vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        $edges next
        incr loads
      }
      $edges finish
    }
    if {$loads} {
      incr bare
      emit unannotated $name
    } else {
      incr idle
    }
  } elseif {$section eq "partial" && ![string match "  *" $line]} {
    incr partial
    emit partially_unannotated $name
  }
}
emit annotation $bare $partial $idle

# CONSTRAINED ENDPOINTS
check_setup -verbose -unconstrained_endpoints -no_clock > $reports/check_setup.rpt
set unconstrained 0
set unclocked 0
set channel [open $reports/check_setup.rpt]
foreach line [split [read $channel] \n] {
  if {[regexp {There (?:is|are) (\d+) unconstrained endpoint} $line -> count]} {
    set unconstrained $count
  }
  if {[regexp {There (?:is|are) (\d+) unclocked register} $line -> count]} {
    set unclocked $count
  }
}
close $channel
emit constrained $unconstrained $unclocked

# SLACK
# Recovery and removal count with setup and hold, as in sign-off.
foreach {side word} {max setup min hold} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  set failing [sta::endpoint_violation_count $side]
  set ends [sta::find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  set start ""
  set end ""
  set role ""
  if {[llength $ends]} {
    set path [lindex $ends 0]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [$path pin]]
    set role [$path check_role]
  }
  emit slack $word [ns $worst] [ns $total] $failing $role $start $end
  report_checks -path_delay $side -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 4 > $reports/$word.rpt
}

# CLOCK NETWORK
# Every pin that a clock reaches, from its port through buffers, gates and
# muxes to the clock pins of registers and SRAMs.
set network {}
foreach clock [all_clocks] {
  set waiting {}
  foreach source [$clock sources] {
    lappend waiting {*}[$source vertices]
  }
  for {set at 0} {$at < [llength $waiting]} {incr at} {
    set vertex [lindex $waiting $at]
    set pin [$vertex pin]
    if {[dict exists $network $pin]} {
      continue
    }
    dict set network $pin [get_name $clock]
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set next [[$edges next] to]
      if {[sta::is_clock [$next pin]]} {
        lappend waiting $next
      }
    }
    $edges finish
  }
}

# SINKS
# Clock pins of registers and SRAMs. A clock gate's clock pin leads on into
# the tree and is no sink, as in sign-off's mean arrival.
set sinks {}
foreach pin [all_registers -clock_pins] {
  if {![dict exists $network $pin]} {
    continue
  }
  if {[::clock_arrival::active_edge [lindex [$pin vertices] 0]] eq ""} {
    continue
  }
  dict set sinks $pin 1
}

set channel [open $reports/clock_pins.tsv w]
foreach {pin clock} $network {
  set kind tree
  if {[$pin is_top_level_port]} {
    set kind port
  } else {
    set cell [[$pin instance] liberty_cell]
    if {[dict exists $sinks $pin]} {
      set kind [expr {[get_name $cell] in $::env(FLAT_MACROS) ? "SRAM" : "register"}]
    } elseif {![$cell is_buffer] && ![$cell is_inverter]} {
      set kind gate
    }
  }
  set slew [get_property $pin slew_max]
  set late [get_property $pin arrival_max_rise]
  puts $channel [join [list [get_full_name $pin] $clock $kind $slew $late] \t]
}
close $channel
emit network [dict size $network] [dict size $sinks]
emit end
close $facts
