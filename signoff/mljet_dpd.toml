# Mljet-DPD sign-off configuration

include = "signoff/mljet_dpd.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final/final.odb"
gds = "build/flow/final/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Board drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

# Scan shift ports, timed at 40 ns
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Functional mode with the scan controls held off
[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]

# Scan shift with both clocks at 40 ns
[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]

# Scan chains and their ports come from the flow
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain ones after floorplan and are stitched after placement"
