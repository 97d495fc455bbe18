# Detailed route, antennas and fill

source $::env(PROJECT_ROOT)/flow/scripts/setup.tcl
source $::env(PROJECT_ROOT)/flow/scripts/kit_rules.tcl

# Start from the routed trunks
load_stage route_trunks
set ::scan_enable_free 1
set ::clock_tree_built 1
read_constraints func
set_parasitics_model
set_dont_use $dont_use_cells
apply_padding
set block [ord::get_db_block]
set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.45
set_global_routing_layer_adjustment TopMetal1 0.15

# Route in detail
# From the sixth round on, about 40 markers stayed and each round took three
# to four minutes, so the router stops after 16 rounds and reports the rest.
set route_args [list -output_drc $build_dir/reports/route_drc.rpt -drc_report_iter_step 4 \
  -droute_end_iter 16 -verbose 1]
detailed_route {*}$route_args

# Repair antennas left by the detailed routes
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas]
  puts "Antenna round $round: $violations violating nets"
  if {$violations == 0} {
    break
  }
  repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10
  detailed_route -output_drc $build_dir/reports/route_drc.rpt -droute_end_iter 8 -verbose 1
}

# Keep the routed database before fill
write_db $build_dir/route_detailed.odb

# Move antenna diodes off the padded sites
# repair_antennas places its diodes without the padding, and one stood beside
# a padded cell. Legalizing moves it, and its net is routed again.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}
global_route -start_incremental
apply_padding
detailed_placement
set touched [dict create]
foreach inst [$block getInsts] {
  if {[dict get $before [$inst getName]] eq [$inst getLocation]} {
    continue
  }
  puts "Moved off a padded site: [$inst getName]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
if {[dict size $touched]} {
  detailed_route -output_drc $build_dir/reports/route_drc.rpt -droute_end_iter 3 -verbose 1
}

# Fill every free site but the padded neighbours
# The detailed placer keeps one empty site beside each padded cell, and the
# fill must leave it empty too. Decap cells stay out.
apply_padding
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
remove_padded_fill
global_connect
check_placement -verbose

# Report
# Routed timing is read from the extracted parasitics in the ECO stage.
check_antennas -report_file $build_dir/reports/route_antennas.rpt
write_db $build_dir/routed.odb
