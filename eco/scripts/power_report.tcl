# Timing figures of the power-recovery ECO, before and after, in one mode
#
# POWER_DB: start (the release 1.3 database) or final (the ECO's)
# POWER_MODE: func, capture or shift
# Writes reports/power_timing_DB_MODE.txt: setup WNS and TNS at the slow
# corner, hold WNS at slow and fast, the endpoints within 50 ps and 100 ps of
# zero setup slack at slow (and 150 ps and 200 ps), and the slew,
# capacitance and fanout misses.

source $::env(PROJECT_ROOT)/flow/scripts/setup.tcl

set db $::env(POWER_DB)
set mode $::env(POWER_MODE)
switch $db {
  start { set stem $::env(START_DIR)/final }
  final { set stem $build_dir/final/final }
  default { utl::error FLW 130 "POWER_DB is start or final, not $db" }
}
read_db $stem.odb
foreach corner {slow fast} {
  read_spef -corner $corner ${stem}_$corner.spef
}
set ::scan_enable_free 1
set ::clock_tree_built 1
read_constraints $mode

# Endpoints within 50, 100, 150 and 200 ps of zero setup slack
set near [dict create 50 0 100 0 150 0 200 0]
set paths [find_timing_paths -path_delay max -corner slow -slack_max 0.2 -group_path_count 1000000 \
  -endpoint_path_count 1]
foreach path $paths {
  set slack [get_property $path slack]
  foreach ps [dict keys $near] {
    if {$slack <= $ps / 1000.0} {
      dict incr near $ps
    }
  }
}
set electrical [report_check_types -max_slew -max_capacitance -max_fanout -violators]
set misses [llength [regexp -all -inline {\(VIOLATED\)} $electrical]]
set clock_wns [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set worst ""
  foreach path [find_timing_paths -path_delay max -corner slow -to [all_registers -clock $name] \
      -group_path_count 1 -endpoint_path_count 1] {
    set worst [get_property $path slack]
  }
  dict set clock_wns $name $worst
}

set file [open $build_dir/reports/power_timing_${db}_$mode.txt w]
puts $file [format "database %s mode %s" $db $mode]
puts $file [format "setup_wns_slow %.3f" [sta::worst_slack -max -corner slow]]
puts $file [format "setup_tns_slow %.3f" [sta::total_negative_slack -max -corner slow]]
dict for {name worst} $clock_wns {
  puts $file "setup_wns_slow_into_$name [expr {$worst eq {} ? {none} : [format %.3f $worst]}]"
}
puts $file [format "hold_wns_slow %.3f" [sta::worst_slack -min -corner slow]]
puts $file [format "hold_wns_fast %.3f" [sta::worst_slack -min -corner fast]]
dict for {ps count} $near {
  puts $file "setup_endpoints_within_${ps}ps $count"
}
puts $file "slew_cap_fanout_misses $misses"
close $file
puts [exec cat $build_dir/reports/power_timing_${db}_$mode.txt]
