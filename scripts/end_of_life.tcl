set reports $::env(EOL_REPORTS)
set facts [open $reports/facts.tsv w]

proc emit {args} {
  puts $::facts [join $args \t]
  flush $::facts
}

proc ns {seconds} {
  format %.4f [expr {$seconds * 1e9}]
}

# LIBRARIES
# Macros are read from the corner's views, each only if the design places it
foreach library $::env(EOL_LIBERTY) {
  read_liberty $library
}
set views [dict create {*}$::env(EOL_MACRO_VIEWS)]
if {[info exists ::env(EOL_ODB)]} {
  set scratch [odb::dbDatabase_create]
  odb::read_db $scratch $::env(EOL_ODB)
  set masters {}
  foreach inst [[[$scratch getChip] getBlock] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set masters [[$inst getMaster] getName] 1
    }
  }
  odb::dbDatabase_destroy $scratch
  set masters [dict keys $masters]
} else {
  set masters $::env(EOL_MACROS)
}
foreach master $masters {
  if {![dict exists $views $master]} {
    error "no timing view of macro $master at this corner"
  }
  read_liberty [dict get $views $master]
}

# DESIGN
if {[info exists ::env(EOL_ODB)]} {
  read_db $::env(EOL_ODB)
} else {
  foreach netlist $::env(EOL_NETLISTS) {
    read_verilog $netlist
  }
  link_design $::env(EOL_TOP)
}

# PARASITICS AND CONSTRAINTS
# The SPEF is read again after the constraints. Once the port budgets have
# asked for a clock arrival, the timer keeps reduced nets that a later
# set_load does not reach.
read_spef $::env(EOL_SPEF)
set ::env(SIGNOFF_CORNER) $::env(EOL_CORNER)
set ::env(SIGNOFF_ROLE) $::env(EOL_ROLE)
set ::env(SIGNOFF_MODE) $::env(EOL_MODE)
set ::clock_tree_built 1
read_sdc $::env(EOL_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
puts "EOL SPEF BEGIN"
read_spef $::env(EOL_SPEF)
puts "EOL SPEF END"

# ANNOTATION
# A driver without a load (a tie cell, or an output that nothing reads) has
# nothing to annotate and is not counted.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set section ""
set bare 0
set partial 0
foreach line [split $text \n] {
  if {[regexp {Found \d+ unannotated} $line]} {
    set section bare
    continue
  }
  if {[regexp {Found \d+ partially unannotated} $line]} {
    set section partial
    continue
  }
  set name [string trim $line]
  if {$name eq "" || $section eq ""} {
    continue
  }
  if {$section eq "partial"} {
    if {![string match "  *" $line]} {
      incr partial
    }
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    set pin [sta::get_port_pin [get_ports $name]]
  }
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    if {[$edges has_next]} {
      incr bare
      emit unannotated $name
    }
    $edges finish
  }
}
emit annotation $bare $partial

# SLACK
# Recovery and removal count with setup and hold. Each failing endpoint is
# listed once, under its capture clock and check.
foreach side $::env(EOL_SIDES) {
  set word [dict get {max setup min hold} $side]
  emit total $word [ns [sta::worst_slack_cmd $side]] [ns [sta::total_negative_slack_cmd $side]] \
    [sta::endpoint_violation_count $side]
  foreach path [sta::find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
    set clock [$path target_clk]
    emit worst $word [expr {$clock eq "NULL" ? "none" : [get_name $clock]}] [$path check_role] \
      [ns [$path slack]] [get_full_name [get_property $path startpoint]] [get_full_name [$path pin]]
  }
  foreach path [sta::find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 \
                  -slack_max 0] {
    if {[$path slack] >= 0} {
      continue
    }
    set clock [$path target_clk]
    emit failing $word [expr {$clock eq "NULL" ? "none" : [get_name $clock]}] [$path check_role] [ns [$path slack]]
  }
  report_checks -path_delay $side -group_path_count 3 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/$word.rpt
}
emit end
close $facts
