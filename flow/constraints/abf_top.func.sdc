set core_period 7.272
set fabric_period 10.0
set reg_period 40.0

# CLOCKS
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_fabric -period $fabric_period [get_ports clk_fabric]
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Functional mode: no shift, and the reset synchronizers are not bypassed
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# DERATES
# Aging adds 5% to late cell delays at the slow corner only. Sign-off names the
# corner's role; the flow times every corner in one session and so takes the
# slow figure, which is pessimistic only for hold at the fast corner.
set late_cells 1.10
if {[info exists ::env(SIGNOFF_ROLE)] && $::env(SIGNOFF_ROLE) ne "slow"} {
  set late_cells 1.05
}
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay $late_cells
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# TRANSITIONS
set_max_transition 0.8 [current_design]
set_max_transition -clock_path 0.4 [all_clocks]

# DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_2 [all_inputs]
set_load 0.010 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set fabric_clock [at_mean_arrival clk_fabric]
set reg_clock [at_mean_arrival clk_reg]

# SNAPSHOT INPUT
set snap_inputs [get_ports {snap_tdata[*] snap_tvalid snap_tlast snap_tdest[*] snap_tuser[*]}]
set_input_delay {*}$fabric_clock -max 4.5 $snap_inputs
set_input_delay {*}$fabric_clock -min 0.0 $snap_inputs
set_output_delay {*}$fabric_clock -max 4.5 [get_ports snap_tready]
set_output_delay {*}$fabric_clock -min 0.0 [get_ports snap_tready]

# MOMENTS OUTPUT
set mom_outputs [get_ports {mom_tdata[*] mom_tvalid mom_tlast}]
set_output_delay {*}$core_clock -max 3.3 $mom_outputs
set_output_delay {*}$core_clock -min 0.0 $mom_outputs
set_input_delay {*}$core_clock -max 3.3 [get_ports mom_tready]
set_input_delay {*}$core_clock -min 0.0 [get_ports mom_tready]

# REGISTER PORT
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_clock -max 16.0 $reg_inputs
set_input_delay {*}$reg_clock -min 0.0 $reg_inputs
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_clock -max 16.0 $reg_outputs
set_output_delay {*}$reg_clock -min 0.0 $reg_outputs

# SCAN CHAINS
# Bits 0 to 21 are clk_core chains (the lanes' and the top's own), bit 22 the
# clk_fabric chain and bit 23 the clk_reg chain. Each scan port has half its
# chain's period outside.
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit <= 21} {incr bit} {
  lappend core_scan_in "scan_in\[$bit\]"
  lappend core_scan_out "scan_out\[$bit\]"
}
set_input_delay {*}$core_clock -max [expr {$core_period / 2}] [get_ports $core_scan_in]
set_input_delay {*}$core_clock -min 0.0 [get_ports $core_scan_in]
set_output_delay {*}$core_clock -max [expr {$core_period / 2}] [get_ports $core_scan_out]
set_output_delay {*}$core_clock -min 0.0 [get_ports $core_scan_out]
set_input_delay {*}$fabric_clock -max [expr {$fabric_period / 2}] [get_ports {scan_in[22]}]
set_input_delay {*}$fabric_clock -min 0.0 [get_ports {scan_in[22]}]
set_output_delay {*}$fabric_clock -max [expr {$fabric_period / 2}] [get_ports {scan_out[22]}]
set_output_delay {*}$fabric_clock -min 0.0 [get_ports {scan_out[22]}]
set_input_delay {*}$reg_clock -max [expr {$reg_period / 2}] [get_ports {scan_in[23]}]
set_input_delay {*}$reg_clock -min 0.0 [get_ports {scan_in[23]}]
set_output_delay {*}$reg_clock -max [expr {$reg_period / 2}] [get_ports {scan_out[23]}]
set_output_delay {*}$reg_clock -min 0.0 [get_ports {scan_out[23]}]

# RESETS
# Each reset pin enters every domain that it clears through a synchronizer,
# which it clears asynchronously or, for the core reset in clk_core and both
# resets in clk_reg, which samples it as a level. Its paths are therefore
# bounded by the core period instead of timed against a clock, and have no
# hold check.
# Each pin arrives at an edge of its own clock, so that the bound applies
set_input_delay 0.0 -clock [get_clocks clk_core] [get_ports rst_core_n]
set_input_delay 0.0 -clock [get_clocks clk_fabric] [get_ports rst_fabric_n]
set_input_delay 0.0 -clock [get_clocks clk_reg] [get_ports rst_reg_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_fabric_n rst_reg_n}]
# Hold does not apply to an asynchronous reset input (see above)
set_false_path -hold -from [get_ports {rst_core_n rst_fabric_n rst_reg_n}]

# CLOCK CROSSINGS
# The input FIFO's Gray pointers and the reset synchronizers cross from
# clk_fabric into clk_core. The bound keeps each bit's delay within one core
# period, and the synchronizers take care of hold.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
# Synchronized crossing from clk_fabric into clk_core, no hold check
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
# The FIFO's read pointer and the core reset cross back into clk_fabric through
# synchronizers, bounded by the core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# Synchronized crossing from clk_core into clk_fabric, no hold check
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# Register requests cross into clk_core through synchronizers, with their
# address and data held steady, bounded by the core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
# Synchronized crossing from clk_reg into clk_core, no hold check
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
# Acknowledge and read data return into clk_reg through synchronizers, bounded
# by the core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# Synchronized crossing from clk_core into clk_reg, no hold check
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
