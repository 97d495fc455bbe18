# Global route and antennas

source $::env(PROJECT_ROOT)/flow/scripts/setup.tcl
source $::env(PROJECT_ROOT)/flow/scripts/kit_rules.tcl

load_stage cts
set ::scan_enable_free 1
set ::clock_tree_built 1
read_constraints func
set_parasitics_model
set_dont_use $dont_use_cells
apply_padding
set block [ord::get_db_block]

# Layers and capacity
# Signals use Metal2 to TopMetal1 and never TopMetal2, and trunk nets Metal4
# and Metal5 only. Lower capacity on Metal2 and Metal3 leaves room for pin
# access in detailed routing.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.45
set_global_routing_layer_adjustment TopMetal1 0.15

# Route globally
# The worst paths carry nets of 170 to 600 um, so layer assignment weighs
# their resistance.
global_route -congestion_iterations 50 -resistance_aware \
  -congestion_report_file $build_dir/reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing global_route

# Repair antennas on the global routes
# repair_antennas places its diodes without the padding, so legalize them
# again before the placement check.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
global_route -start_incremental
apply_padding
detailed_placement
global_route -end_incremental
check_placement -verbose

# Give the trunk nets the double-spacing rule
# The global router keeps exactly these nets to the clock layers, since the
# clock tree stage left none of them with a sink. The rule goes on after global
# route: with it, the global router ran 50 rounds without clearing overflow,
# then dropped the rule from a capture trunk net and started 50 more.
set trunk_nets 0
foreach net [clock_trunk_nets] {
  assign_ndr -ndr clock_double_space -net [$net getName]
  incr trunk_nets
}
puts "Trunk nets on the double-spacing rule: $trunk_nets"
write_db $build_dir/route_global.odb
