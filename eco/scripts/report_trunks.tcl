# Timing and checks of the ECO database

source $::env(PROJECT_ROOT)/flow/scripts/setup.tcl
source $::env(PROJECT_ROOT)/flow/scripts/kit_rules.tcl

set final_dir $build_dir/final
read_db $final_dir/final.odb
set ::scan_enable_free 1
set ::clock_tree_built 1
read_constraints func
foreach corner {slow fast} {
  read_spef -corner $corner $final_dir/final_$corner.spef
}
write_sdc $final_dir/final.sdc

# Report
report_stage_timing trunk_eco
report_clock_tree_figures trunk_eco
report_checks -path_delay max -corner slow -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout input_pin} -digits 3 > $build_dir/reports/final_setup.rpt
report_checks -path_delay min -corner slow -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout input_pin} -digits 3 > $build_dir/reports/final_hold_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout input_pin} -digits 3 > $build_dir/reports/final_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/final_electrical.rpt
set antennas [check_antennas -report_file $build_dir/reports/final_antennas.rpt]
puts "Antenna violations: $antennas"
if {$antennas} {
  utl::error FLW 74 "The rerouted trunks break antenna rules on $antennas nets"
}

# Draw the layout
gui::show "source $project_root/flow/scripts/layout_image.tcl" false
