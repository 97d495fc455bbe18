# Mljet-DPD scan shift mode

if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# Clocks
# Both clocks come from the tester at 25 MHz in shift.
set shift_period 40.0
create_clock -name clk_core -period $shift_period [get_ports clk_core]
create_clock -name clk_reg -period $shift_period [get_ports clk_reg]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Shift mode
# Hold scan_mode high so that the reset pins drive the internal resets and
# scan_en high so that every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Transition limits
# Data nets keep about a tenth of the core period, and clock nets 0.22 ns,
# which gives the 150 ps clock edges of the typical corner at the slow one.
set_max_transition 0.75 [current_design]
set_max_transition -clock_path 0.22 [all_clocks]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set reg_outside [at_mean_arrival clk_reg]
set tester_budget 10.0

# Scan chains
# Chains 0 to 6 shift on clk_core and chain 7 on clk_reg.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_outside -max $tester_budget $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_outside -max $tester_budget $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$reg_outside -max $tester_budget [get_ports {scan_in[7]}]
set_input_delay {*}$reg_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$reg_outside -max $tester_budget [get_ports {scan_out[7]}]
set_output_delay {*}$reg_outside -min 0.0 [get_ports {scan_out[7]}]

# Data ports on the core clock
set core_in_ports [get_ports {rx_i[*] rx_q[*] rx_valid itp_in_i[*] itp_in_q[*] itp_in_valid obs_i[*] obs_q[*] obs_valid}]
set_input_delay {*}$core_outside -max $tester_budget $core_in_ports
set_input_delay {*}$core_outside -min 0.0 $core_in_ports
set core_out_ports [get_ports {itp_out_i[*] itp_out_q[*] itp_out_valid dac_i[*] dac_q[*] dac_valid}]
set_output_delay {*}$core_outside -max $tester_budget $core_out_ports
set_output_delay {*}$core_outside -min 0.0 $core_out_ports

# Register port
set reg_in_ports [get_ports {reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_outside -max $tester_budget $reg_in_ports
set_input_delay {*}$reg_outside -min 0.0 $reg_in_ports
set reg_out_ports [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_outside -max $tester_budget $reg_out_ports
set_output_delay {*}$reg_outside -min 0.0 $reg_out_ports

# Register request
# reg_req is asynchronous to both clocks and reaches the logic only through
# two-flop synchronizers. Give it the register clock as its start, bound its
# wire to one shift period and drop hold.
set_input_delay {*}$reg_outside 0.0 [get_ports reg_req]
set_max_delay -ignore_clock_latency -from [get_ports reg_req] $shift_period
set_false_path -hold -from [get_ports reg_req]

# Resets
# In shift the reset pins drive the flops' resets directly. The tester holds
# them inactive while it shifts, so bound them to one period and drop hold.
set_input_delay {*}$core_outside 0.0 [get_ports rst_core_n]
set_input_delay {*}$reg_outside 0.0 [get_ports rst_reg_n]
set reset_ports [get_ports {rst_core_n rst_reg_n}]
set_max_delay -ignore_clock_latency -from $reset_ports $shift_period
set_false_path -hold -from $reset_ports

# Crossings between clk_core and clk_reg
# No chain changes clock, and the functional crossings pass two-flop
# synchronizers with held data, so only the wire and logic delay needs a bound.
set_max_delay -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core] $shift_period
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg] $shift_period
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
