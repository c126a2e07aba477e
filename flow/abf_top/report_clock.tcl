# Clock arrivals of a top with its tree, at slow with placement parasitics:
# the spread of the top's register and SRAM clock pins on clk_core, and the
# lanes' clock pins. ODB, PLATFORM and LANE_VIEWS name the inputs.
set P $::env(PLATFORM)
set L $::env(LANE_VIEWS)
foreach lib [list $P/lib/sg13g2_stdcell_slow_1p08V_125C.lib $P/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib $P/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib $L/abf_lane_slow.lib] { read_liberty $lib }
read_db $::env(ODB)
set ::env(SIGNOFF_ROLE) slow
set ::clock_tree_built 1
read_sdc [file dirname [info script]]/../constraints/abf_top.func.sdc
source $P/setRC.tcl
estimate_parasitics -placement
set top {}
set lanes {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set arrival [get_property $pin arrival_max_rise]
  if {$cell eq "abf_lane"} {
    lappend lanes [list [get_full_name $pin] $arrival]
  } else {
    lappend top [list [get_full_name $pin] $arrival]
  }
}
set top [lsort -real -index 1 $top]
set sum 0.0
foreach entry $top { set sum [expr {$sum + [lindex $entry 1]}] }
puts [format "top clk_core sinks: %d, earliest %.3f ns (%s), mean %.3f ns, latest %.3f ns (%s)" \
  [llength $top] [lindex $top 0 1] [lindex $top 0 0] [expr {$sum / [llength $top]}] \
  [lindex $top end 1] [lindex $top end 0]]
foreach entry [lsort -index 0 $lanes] {
  puts [format "lane clock pin %s: %.3f ns" {*}$entry]
}
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *delaybuf* [$inst getName]] || [string match *_clock_delay* [$inst getName]]} { incr count }
}
puts "delay buffers in the clock trees: $count"
