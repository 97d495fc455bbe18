# Mljet-DPD sign-off configuration of the power-recovery ECO (release 1.4)

name = "mljet_dpd-power_eco"
# The changes file is generated from the ECO's committed change list by
# eco/scripts/power_except.py: the cells that the [frozen] check excepts and
# the goals on the counts of the change
include = ["signoff/mljet_dpd.limits.toml", "signoff/mljet_dpd.common.toml",
  "signoff/mljet_dpd_power_eco.changes.toml"]
# The RTL of release 1.2. Each aligned-clock run of its bench first runs the
# whole register port reset sweep at the functional clocks (7.29 ns against
# 20 ns, and clk_core at 15 ns), then the aligned sweep.
design = "eco/regport/design.json"

[files]
synth = "build/regport/synth.v"
odb = "build/power/final/final.odb"
gds = "build/power/final/final.gds"

# Scan capture: scan_mode high, scan_en low, one of the two clocks pulsed once
# by the tester on its 40 ns cycle (specification, Scan, Test protocol)
[[mode]]
name = "capture"
sdc = ["flow/sdc/capture.sdc"]

# Both clocks at the tester's 40 ns cycle in capture, as in shift
[[timing.clock]]
name = ["*"]
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# Every port at the tester's budget in capture, as in shift
[[timing.port]]
name = ["*"]
modes = ["capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# In capture the reset pins drive the internal resets through the scan_mode
# mux, and the protocol lets the tester change them in a capture cycle
[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["rst_core_n", "rst_reg_n"]
reason = "in scan capture the reset pins bypass the reset synchronizers; the tester changes them in its data window, and their recovery and removal are timed against both tester clocks in flow/sdc/capture.sdc"

# The register port's acknowledge enable, as in release 1.2
[[crossing]]
scheme = "synchroniser"
from = ["u_regport.u_core.ack_flag"]
gated_by = ["u_regport.u_core.ack_enable"]
reason = "the enable falls at the clk_reg reset, which also holds the synchronizer clear, and rises one clk_core cycle after the core has seen the request low, when the acknowledge is low"

[[crossing]]
scheme = "other"
from = ["u_regport.u_core.ack_enable"]
to = ["u_regport.u_ack_sync.stage1"]
reason = "the enable gates the acknowledge into its synchronizer; it rises only while the acknowledge is low and falls only at the clk_reg reset, which holds the synchronizer clear, so the synchronizer sees one clean change of the gated acknowledge at a time"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["u_reg_reset.stage2"]
to = ["u_regport.u_core.withdrawal_seen", "u_regport.u_core.ack_enable"]
reason = "the clk_reg reset clears the two enable flops at once; they feed only each other and the acknowledge's clk_reg synchronizer, which the same reset holds clear, and at the release withdrawal_seen alone can take a new value, which ack_enable samples a cycle later"

# Sizing and buffering only, on the release 1.3 database
[frozen]
start = "build/dft/final/final.odb"
keep = ["pins", "outline", "placement", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the ECO removes repair buffers that the routed loads no longer need and gives smaller cells of the same function to cells whose paths keep slack, in place and over their own sites; registers, clock gates, clock buffers, clock nets, hold and port buffers keep their cells, and only the nets of the changed cells are routed again, on Metal2 to Metal5"

# Power in the bench workload at the typical corner, at least 5% below
# release 1.3's 49.28 mW, with no more cell area than release 1.3's
[[goal]]
figure = "power_mw"
max = 46.8

[[goal]]
figure = "cell_area_um2"
max = 774758

# The setup margin of clk_core at the slow corner (release 1.3: +0.121 ns)
[[goal]]
figure = "setup_slack_ns"
min = 0.10
