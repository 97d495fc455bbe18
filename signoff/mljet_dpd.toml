# Mljet-DPD sign-off configuration

include = ["signoff/mljet_dpd.limits.toml", "signoff/mljet_dpd.common.toml"]
design = "design.json"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final/final.odb"
gds = "build/flow/final/final.gds"
