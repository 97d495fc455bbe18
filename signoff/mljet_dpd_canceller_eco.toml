# Mljet-DPD sign-off configuration of the canceller enable ECO (release 1.5)

name = "mljet_dpd-canceller_eco"
include = ["signoff/mljet_dpd.limits.toml", "signoff/mljet_dpd.common.toml"]
# The RTL and testbench of release 1.3 with the canceller patch. The bench
# adds the run that sets ec_enable again after a clear.
design = "eco/canceller/design.json"

[files]
synth = "build/canceller/synth.v"
odb = "build/canceller/final/final.odb"
gds = "build/canceller/final/final.gds"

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

# Enable gates of the canceller's estimate flags on the release 1.3 database
[frozen]
start = "build/dft/final/final.odb"
keep = ["pins", "outline", "placement", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the ECO adds the fourteen gates that clear the canceller's seven estimate flags while ec_enable is low over fill beside the flags, and two buffers over fill beside the enable logic that carry its signals to them, and routes on Metal2 to Metal5 only the nets that the change touches and the held neighbour nets that the router had to move aside, a clock leaf net among them; no register, clock or scan connection changes"

# The fourteen gates and two buffers, whose fill the command does not count,
# and the nets that they touch
[[goal]]
figure = "cells_added"
max = 16

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 42
