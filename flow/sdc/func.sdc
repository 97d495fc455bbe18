# Mljet-DPD functional mode

if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}
if {![info exists ::scan_enable_free]} {
  set ::scan_enable_free 0
}

# Clocks
set core_period 7.29
set reg_period 20.0
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Functional mode
# Hold scan_mode low so that the reset synchronizers drive the internal resets.
set_case_analysis 0 [get_ports scan_mode]
# Hold scan_en low so that every scan flop captures its functional input and
# the clock gates follow their enables. Placement repair leaves it free, so
# that the stitched shift paths get hold repair as well.
if {!$::scan_enable_free} {
  set_case_analysis 0 [get_ports scan_en]
}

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

# Receive input
set rx_ports [get_ports {rx_i[*] rx_q[*] rx_valid}]
set_input_delay {*}$core_outside -max 3.3 $rx_ports
set_input_delay {*}$core_outside -min 0.0 $rx_ports

# Interpolator round trip
set itp_in_ports [get_ports {itp_in_i[*] itp_in_q[*] itp_in_valid}]
set_input_delay {*}$core_outside -max 3.6 $itp_in_ports
set_input_delay {*}$core_outside -min 0.0 $itp_in_ports
set itp_out_ports [get_ports {itp_out_i[*] itp_out_q[*] itp_out_valid}]
set_output_delay {*}$core_outside -max 3.6 $itp_out_ports
set_output_delay {*}$core_outside -min 0.0 $itp_out_ports

# Converter interface
set dac_ports [get_ports {dac_i[*] dac_q[*] dac_valid}]
set_output_delay {*}$core_outside -max 2.6 $dac_ports
set_output_delay {*}$core_outside -min 0.0 $dac_ports
set obs_ports [get_ports {obs_i[*] obs_q[*] obs_valid}]
set_input_delay {*}$core_outside -max 2.6 $obs_ports
set_input_delay {*}$core_outside -min 0.0 $obs_ports

# Register port
set reg_in_ports [get_ports {reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_outside -max 10.0 $reg_in_ports
set_input_delay {*}$reg_outside -min 0.0 $reg_in_ports
set reg_out_ports [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_outside -max 10.0 $reg_out_ports
set_output_delay {*}$reg_outside -min 0.0 $reg_out_ports

# Scan enable
# Placement repair leaves scan_en free and times it as an input from the tester.
if {$::scan_enable_free} {
  set_input_delay {*}$core_outside -max 2.0 [get_ports scan_en]
  set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]
}

# Scan chains
# Chains 0 to 6 shift on clk_core and chain 7 on clk_reg. scan_en deselects
# every scan input in func, and the last flop of each chain is functional, so
# the ports keep the tester's budget on their own chain's clock.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_outside -max 2.0 $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_outside -max 2.0 $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$reg_outside -max 2.0 [get_ports {scan_in[7]}]
set_input_delay {*}$reg_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$reg_outside -max 2.0 [get_ports {scan_out[7]}]
set_output_delay {*}$reg_outside -min 0.0 [get_ports {scan_out[7]}]

# Register request
# reg_req is asynchronous to both clocks and reaches the logic only through
# two-flop synchronizers. Give it the register clock as its start, bound its
# wire to one core period and drop hold.
set_input_delay {*}$reg_outside 0.0 [get_ports reg_req]
set_max_delay -ignore_clock_latency -from [get_ports reg_req] $core_period
set_false_path -hold -from [get_ports reg_req]

# Resets
# Both reset pins are asynchronous and enter through reset synchronizers.
# Give each its own clock as its start, bound them to one core period and drop
# hold.
set_input_delay {*}$core_outside 0.0 [get_ports rst_core_n]
set_input_delay {*}$reg_outside 0.0 [get_ports rst_reg_n]
set reset_ports [get_ports {rst_core_n rst_reg_n}]
set_max_delay -ignore_clock_latency -from $reset_ports $core_period
set_false_path -hold -from $reset_ports

# Crossings between clk_core and clk_reg
# The request and acknowledge cross through two-flop synchronizers, and the
# address, write data and read data are held stable while they are qualified,
# so only the wire and logic delay needs a bound. One core period keeps each
# held word settled before the synchronized strobe that samples it.
set_max_delay -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core] $core_period
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg] $core_period
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
