# Mljet-DPD limits

kind = "block"
kit = "ihp-sg13g2"

# Twice the planned 30,000 cells
cells = 60000

[limits]
ir_drop_pct = 2.0

# Signals on Metal1 to TopMetal1, TopMetal2 kept for the chip
[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# Core clock, fifteen times the channel rate
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 7.29
uncertainty_ns = [0.05, 0.22]

# Register port clock
[[timing.clock]]
name = ["clk_reg"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.22]

# Scan shift
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# Receive input
[[timing.port]]
name = ["rx_*"]
modes = ["func"]
input_ns = [0.0, 3.3]

# Interpolator round trip
[[timing.port]]
name = ["itp_*"]
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

# DAC bus to the converter interface
[[timing.port]]
name = ["dac_*"]
modes = ["func"]
output_ns = [0.0, 2.6]

# Observation bus from the converter interface
[[timing.port]]
name = ["obs_*"]
modes = ["func"]
input_ns = [0.0, 2.6]

# Register port
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Sustained throughput and fixed latencies, from the workload run
[[goal]]
figure = "bench_pd_interval_cycles"
max = 3

[[goal]]
figure = "bench_ch_interval_cycles"
max = 15

[[goal]]
figure = "bench_pd_latency_cycles"
max = 15

[[goal]]
figure = "bench_ec_latency_cycles"
max = 22

# Outline at the 51% starting utilization, 1950.72 x 1500.66 um bounding box
# of the L, held from RTL freeze on
[[goal]]
figure = "die_area_um2"
max = 2927400
