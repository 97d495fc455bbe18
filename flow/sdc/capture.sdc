# Mljet-DPD scan capture mode
#
# The test protocol of the specification (Scan, Test protocol) sets the
# capture cycle: scan_mode high, scan_en low, and one of the two clocks pulsed
# once by the tester on its 40 ns cycle, the same clock in every capture
# cycle of a pattern. The reset pins may change in the dead cycles between
# them, so their recovery and removal are timed here against both clocks.

if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# Clocks
# Both clocks come from the tester on its 40 ns cycle, rising at the start of
# the cycle, as in shift.
set capture_period 40.0
create_clock -name clk_core -period $capture_period [get_ports clk_core]
create_clock -name clk_reg -period $capture_period [get_ports clk_reg]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Capture mode
# Hold scan_mode high so that the reset pins drive the internal resets, and
# scan_en low so that every scan flop takes its functional input and the clock
# gates follow their functional enables.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Transition limits
# The same limits as in the functional and shift modes.
set_max_transition 0.75 [current_design]
set_max_transition -clock_path 0.22 [all_clocks]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets
# The tester changes every input in a 10 ns window that opens at the mean
# clock arrival, and strobes every output 10 ns before the end of its cycle,
# as in shift.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set reg_outside [at_mean_arrival clk_reg]
set tester_budget 10.0

# Scan chains
# scan_en deselects every scan input in capture, and each scan_out follows the
# last flop of its chain, which captures like any other flop.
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
# The tester drives reg_req in its data window like every other input, so in
# capture it is timed as a clk_reg input with setup and hold.
set reg_in_ports [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_outside -max $tester_budget $reg_in_ports
set_input_delay {*}$reg_outside -min 0.0 $reg_in_ports
set reg_out_ports [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_outside -max $tester_budget $reg_out_ports
set_output_delay {*}$reg_outside -min 0.0 $reg_out_ports

# Resets
# With scan_mode high the reset pins drive the flops' resets directly. The
# protocol changes them only in dead cycles, in the input window. Each pin
# gets the tester's budget against both clocks, as if a clock edge could open
# that cycle, so that recovery and removal are timed at every flop that it
# clears against the clock of that flop, including the two clk_core flops
# that the register port reset clears.
set reset_ports [get_ports {rst_core_n rst_reg_n}]
set_input_delay {*}$core_outside -max $tester_budget $reset_ports
set_input_delay {*}$core_outside -min 0.0 $reset_ports
set_input_delay {*}$reg_outside -max $tester_budget -add_delay $reset_ports
set_input_delay {*}$reg_outside -min 0.0 -add_delay $reset_ports

# Crossings between clk_core and clk_reg
# The protocol pulses one clock in every capture cycle of a pattern, and
# scan_en changes only in dead cycles. A crossing's start register was
# therefore last clocked by a shift edge at least two cycles before the first
# capture edge of the other clock, and it stays still through the capture
# cycles, so the crossings are masked by the protocol, not timed as
# synchronous paths. Only the wire and logic delay keeps a bound, of one
# cycle, and hold is dropped because no edge of the start clock comes near a
# capture edge. The only ports that reach the other clock's registers are the
# reset pins, which keep a hold check through their input delay on that
# clock.
set_max_delay -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core] $capture_period
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg] $capture_period
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
