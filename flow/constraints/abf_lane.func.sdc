set period 7.272

# CLOCK
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Functional mode: no shift
set_case_analysis 0 [get_ports scan_en]
# Each unit's reset comes from its reset stage, which scan_mode bypasses in test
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

# Each link port keeps 1.0 ns of wire and buffers inside the lane. The port
# flop's setup or clock-to-output and the derate on the lane's own clock path
# are rows of their own in the period's budget, so the lane also keeps half of
# each (0.45 and 0.275 ns): 7.272 - 0.22 - 1.0 - 0.45 - 0.275 = 5.327 ns outside.
set link_delay [expr {$period - 0.22 - 1.0 - 0.45 - 0.275}]
if {[info exists ::link_margin]} {
  set link_delay [expr {$link_delay + $::link_margin}]
}

# LINK FROM TOP
set rx_inputs [get_ports {rx_valid rx_data[*] rx_type[*] rx_last}]
set_input_delay {*}$core_clock -max $link_delay $rx_inputs
set_input_delay {*}$core_clock -min 0.0 $rx_inputs
set rx_outputs [get_ports {rx_ready rx_credit[*]}]
set_output_delay {*}$core_clock -max $link_delay $rx_outputs
set_output_delay {*}$core_clock -min 0.0 $rx_outputs

# LINK TO TOP
set tx_outputs [get_ports {tx_valid tx_data[*] tx_type[*] tx_last}]
set_output_delay {*}$core_clock -max $link_delay $tx_outputs
set_output_delay {*}$core_clock -min 0.0 $tx_outputs
set_input_delay {*}$core_clock -max $link_delay [get_ports tx_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports tx_ready]

# RESET
# The top releases rst_core_n from its synchronizer on clk_core, so recovery and
# removal are timed from the port, with half the period for the lane's tree.
set_input_delay {*}$core_clock -max [expr {$period / 2}] [get_ports rst_core_n]
set_input_delay {*}$core_clock -min 0.0 [get_ports rst_core_n]

# SCAN CHAINS
# Chains are stitched by location, so a chain's ends can lie far from its pins.
# Scan ports share the period evenly with the top.
set scan_delay [expr {$period / 2}]
set_input_delay {*}$core_clock -max $scan_delay [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max $scan_delay [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[*]}]
