# Timing of the placed top against the functional constraints at the slow
# corner, with placement parasitics: summary, worst endpoints by group, the
# failing endpoints by unit. ODB, PLATFORM and LANE_VIEWS name the inputs.
# With CLOCKS=propagated (a database with its tree) the clocks are propagated
# and the port budgets count from the mean arrival, as in the tree stage.
set P $::env(PLATFORM)
set L $::env(LANE_VIEWS)
foreach lib [list $P/lib/sg13g2_stdcell_slow_1p08V_125C.lib $P/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib $P/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib $L/abf_lane_slow.lib] { read_liberty $lib }
read_db $::env(ODB)
set ::env(SIGNOFF_ROLE) slow
if {[info exists ::env(CLOCKS)] && $::env(CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc [file dirname [info script]]/../constraints/abf_top.func.sdc
source $P/setRC.tcl
estimate_parasitics -placement
puts "== summary"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
foreach group {clk_core clk_fabric clk_reg asynchronous} {
  puts "== group $group"
  report_checks -path_delay max -path_group $group -group_path_count 5 -format end
}
puts "== worst path"
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout}
puts "== recovery"
report_checks -path_delay max -path_group asynchronous -group_path_count 1 -fields {fanout}
puts "== violators"
set paths [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0]
puts "failing endpoints listed: [llength $paths]"
set units {}
foreach p $paths {
  set name [get_full_name [get_property $p endpoint]]
  regsub {/[^/]*$} $name {} unit
  regsub {^(u_solver/[^/]*|[^/]*)/.*} $unit {\1} unit
  dict incr units $unit
}
foreach {unit count} $units { puts [format "%6d  %s" $count $unit] }
report_check_types -max_slew -max_capacitance -max_fanout
