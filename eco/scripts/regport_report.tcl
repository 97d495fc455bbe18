# Timing and checks of the register port ECO database

source $::env(PROJECT_ROOT)/flow/scripts/setup.tcl
source $::env(PROJECT_ROOT)/flow/scripts/kit_rules.tcl
source $::env(PROJECT_ROOT)/eco/scripts/trunk_nets.tcl

set final_dir $build_dir/final
read_db $final_dir/final.odb

# Check the routing rules around the ECO's nets on the final database
# The route stage sees every other net as special wiring, and its own checker
# missed a Metal2 spacing to such a net once. Here every net is a net again.
set block [ord::get_db_block]
set file [open $build_dir/regport_nets.txt]
set eco_names [split [string trim [read $file]] "\n"]
close $file
set frame {}
foreach name $eco_names {
  lassign [wire_figures [[$block findNet $name] getWire]] lengths box
  if {![llength $frame]} {
    set frame $box
  }
  set frame [list [expr {min([lindex $frame 0], [lindex $box 0])}] [expr {min([lindex $frame 1], [lindex $box 1])}] \
    [expr {max([lindex $frame 2], [lindex $box 2])}] [expr {max([lindex $frame 3], [lindex $box 3])}]]
}
set margin [expr {5 * [$block getDbUnitsPerMicron]}]
set frame [list [expr {[lindex $frame 0] - $margin}] [expr {[lindex $frame 1] - $margin}] \
  [expr {[lindex $frame 2] + $margin}] [expr {[lindex $frame 3] + $margin}]]
drt::check_drc -box $frame -output_file $build_dir/reports/regport_check_drc.rpt -marker_name regport_eco
set markers 0
if {[file exists $build_dir/reports/regport_check_drc.rpt]} {
  set markers [llength [regexp -all -inline {violation type} [exec cat $build_dir/reports/regport_check_drc.rpt]]]
} else {
  utl::error FLW 99 "The rule check around the ECO's nets wrote no report"
}
puts "Routing rule markers around the ECO's nets: $markers"
if {$markers} {
  utl::error FLW 100 "The ECO's nets break routing rules ($build_dir/reports/regport_check_drc.rpt)"
}
set ::scan_enable_free 1
set ::clock_tree_built 1
read_constraints func
foreach corner {slow fast} {
  read_spef -corner $corner $final_dir/final_$corner.spef
}
write_sdc $final_dir/final.sdc

# Report the whole design
report_stage_timing regport_eco
report_checks -path_delay max -corner slow -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout input_pin} -digits 3 > $build_dir/reports/final_setup.rpt
report_checks -path_delay min -corner slow -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout input_pin} -digits 3 > $build_dir/reports/final_hold_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout input_pin} -digits 3 > $build_dir/reports/final_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/final_electrical.rpt

# Report the paths through the changed cells and into the moved clears
# These are the only paths that the ECO changes, so they are the ones that
# could need repair. Slack must be positive at both corners.
set touched_pins {}
foreach name $eco_names {
  foreach pin [get_pins -quiet -of_objects [get_nets $name]] {
    if {[get_property $pin direction] eq "input"} {
      lappend touched_pins $pin
    }
  }
}
set report [open $build_dir/reports/regport_paths.rpt w]
set worst [dict create]
foreach corner {slow fast} {
  foreach delay {max min} {
    set paths [find_timing_paths -path_delay $delay -corner $corner -to $touched_pins -group_path_count 100 \
      -endpoint_path_count 1]
    set slack_min ""
    foreach path $paths {
      set slack [get_property $path slack]
      if {$slack_min eq "" || $slack < $slack_min} {
        set slack_min $slack
      }
    }
    dict set worst $corner $delay $slack_min
    puts $report "Touched endpoints, $delay at $corner: [llength $paths] paths, worst slack $slack_min ns"
  }
}
close $report
report_checks -path_delay max -corner slow -to $touched_pins -format full_clock_expanded -digits 3 \
  -fields {slew cap fanout input_pin} -group_path_count 3 >> $build_dir/reports/regport_paths.rpt
report_checks -path_delay min -corner fast -to $touched_pins -format full_clock_expanded -digits 3 \
  -fields {slew cap fanout input_pin} -group_path_count 3 >> $build_dir/reports/regport_paths.rpt
dict for {corner delays} $worst {
  dict for {delay slack} $delays {
    puts "Touched endpoints, $delay at $corner: worst slack $slack ns"
    if {$slack eq "" || $slack < 0} {
      utl::error FLW 95 "The ECO's paths miss $delay timing at $corner ($slack ns), see $build_dir/reports/regport_paths.rpt"
    }
  }
}

# Check antennas on the whole design
set antennas [check_antennas -report_file $build_dir/reports/final_antennas.rpt]
puts "Antenna violations: $antennas"
if {$antennas} {
  utl::error FLW 96 "The ECO leaves antenna violations on $antennas nets"
}

# Draw the layout
gui::show "source $project_root/flow/scripts/layout_image.tcl" false
