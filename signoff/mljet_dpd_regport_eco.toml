# Mljet-DPD sign-off configuration of the register port ECO

name = "mljet_dpd-regport_eco"
include = ["signoff/mljet_dpd.limits.toml", "signoff/mljet_dpd.common.toml"]
design = "eco/regport/design.json"

[files]
synth = "build/regport/synth.v"
odb = "build/regport/final/final.odb"
gds = "build/regport/final/final.gds"

# The acknowledge reaches its synchronizer through the core's enable, which
# rises only while the acknowledge is low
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

# Register port reset into the core's acknowledge enable
[[crossing]]
scheme = "other"
modes = ["func"]
from = ["u_reg_reset.stage2"]
to = ["u_regport.u_core.withdrawal_seen", "u_regport.u_core.ack_enable"]
reason = "the clk_reg reset clears the two enable flops at once; they feed only each other and the acknowledge's clk_reg synchronizer, which the same reset holds clear, and at the release withdrawal_seen alone can take a new value, which ack_enable samples a cycle later"

# Netlist change of the register port on the release 1.1 database
[frozen]
start = "build/eco/final/final.odb"
keep = ["pins", "outline", "placement", "clock_tree"]
layers = ["TopMetal1", "TopVia1", "TopMetal2", "TopVia2"]
except = ["u_regport/u_core/ack_enable*", "u_regport/u_core/withdrawal_seen*"]
reason = "the ECO adds two enable flops and three gates to the register port over fill beside the flops that they read and drive, clocks the flops from a clk_core leaf with free fanout, and routes the eleven nets that the change touches below TopMetal1; the two new flops are the clock tree's only new sinks"

# Five cells, whose fill the command does not count, and eleven nets
[[goal]]
figure = "cells_added"
max = 5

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
max = 11
