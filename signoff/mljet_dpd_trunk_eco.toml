# Mljet-DPD sign-off configuration of the trunk ECO

name = "mljet_dpd-trunk_eco"
include = ["signoff/mljet_dpd.limits.toml", "signoff/mljet_dpd.common.toml"]
design = "design.json"

[files]
synth = "build/flow/synth.v"
odb = "build/eco/final/final.odb"
gds = "build/eco/final/final.gds"

# Metal-only change of the trunk nets on the release 1.0 database
[frozen]
start = "build/flow/final/final.odb"
keep = ["logic", "pins", "outline", "clock_tree", "base_layers"]
layers = ["TopMetal1", "TopVia1", "TopMetal2", "TopVia2"]
reason = "the ECO reroutes eleven clock trunk nets, and one signal net whose wiring blocked a trunk pin, on Metal2 to Metal5 and leaves every cell and every other net as released"

# No cell changes, and no net rerouted beyond the eleven trunk nets and the
# one signal net
[[goal]]
figure = "cells_added"
max = 0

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
max = 12
