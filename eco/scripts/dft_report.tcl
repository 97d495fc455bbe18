# Test-mode timing of the release 1.3 database

source $::env(PROJECT_ROOT)/flow/scripts/setup.tcl

set mode $::env(DFT_MODE)
set stem $build_dir/final/final
if {[info exists ::env(DFT_STEM)]} {
  set stem $::env(DFT_STEM)
}
set tag $mode
if {[info exists ::env(DFT_TAG)]} {
  set tag $::env(DFT_TAG)
}
read_db $stem.odb
foreach corner {slow fast} {
  read_spef -corner $corner ${stem}_$corner.spef
}
set ::clock_tree_built 1
read_constraints $mode
set report_dir $build_dir/reports
file mkdir $report_dir

# Worst paths of the whole design
report_checks -path_delay max -corner slow -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout input_pin} -digits 3 > $report_dir/${tag}_setup.rpt
foreach corner {slow fast} {
  report_checks -path_delay min -corner $corner -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout input_pin} -digits 3 > $report_dir/${tag}_hold_$corner.rpt
}

# Worst slack of each class of path
# Each class is a pair of start and end points; empty means any.
proc worst_slack {delay corner from to} {
  set arguments [list -path_delay $delay -corner $corner -group_path_count 1 -endpoint_path_count 1]
  if {[llength $from]} {
    lappend arguments -from $from
  }
  if {[llength $to]} {
    lappend arguments -to $to
  }
  set worst ""
  foreach path [find_timing_paths {*}$arguments] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set reset_ports [get_ports {rst_core_n rst_reg_n}]
set data_inputs [get_ports {rx_* itp_in_* obs_* reg_req reg_we reg_addr* reg_wdata* scan_in*}]
set core_registers [all_registers -clock clk_core]
set reg_registers [all_registers -clock clk_reg]
set classes [list \
  "clk_core registers to clk_core registers" $core_registers $core_registers \
  "clk_reg registers to clk_reg registers" $reg_registers $reg_registers \
  "clk_core registers to clk_reg registers" $core_registers $reg_registers \
  "clk_reg registers to clk_core registers" $reg_registers $core_registers \
  "data and scan inputs to registers" $data_inputs {} \
  "registers to outputs" {} [all_outputs] \
  "reset pins to registers" $reset_ports {}]
set table [open $report_dir/${tag}_classes.txt w]
puts $table [format "%-42s %12s %12s %12s" "Class ($mode)" "setup slow" "hold slow" "hold fast"]
foreach {name from to} $classes {
  set figures {}
  foreach {delay corner} {max slow min slow min fast} {
    set slack [worst_slack $delay $corner $from $to]
    if {$slack eq ""} {
      lappend figures none
    } else {
      lappend figures [format %.3f $slack]
    }
  }
  puts $table [format "%-42s %12s %12s %12s" $name {*}$figures]
}
close $table
puts [exec cat $report_dir/${tag}_classes.txt]

# Paths into the pins of the touched nets
# The ECO touches only these, so they are the paths that it could break.
set touched_pins {}
if {[file exists $build_dir/regport_nets.txt] && ![info exists ::env(DFT_STEM)]} {
  set file [open $build_dir/regport_nets.txt]
  foreach name [split [string trim [read $file]] "\n"] {
    foreach pin [get_pins -quiet -of_objects [get_nets $name]] {
      if {[get_property $pin direction] eq "input"} {
        lappend touched_pins $pin
      }
    }
  }
  close $file
  set failures 0
  foreach {delay corner} {max slow min slow min fast} {
    set slack [worst_slack $delay $corner {} $touched_pins]
    puts "Touched endpoints in $mode, $delay at $corner: worst slack $slack ns"
    if {$slack ne "" && $slack < 0} {
      incr failures
    }
  }
  report_checks -path_delay min -corner fast -to $touched_pins -format full_clock_expanded -digits 3 \
    -fields {slew cap fanout input_pin} -group_path_count 3 > $report_dir/${tag}_touched.rpt
  if {$failures} {
    utl::error FLW 120 "The ECO's paths miss timing in $mode, see $report_dir/${tag}_touched.rpt"
  }
}

# Settling of scan_en in a dead cycle
# The test modes hold scan_en by case analysis, so no mode times it. The
# protocol changes it in the first 10 ns of a dead cycle, so it must reach
# every load before the next clock edge, 30 ns later, less setup and
# uncertainty. Here it is timed as an input with that budget.
if {$mode eq "capture"} {
  unset_case_analysis [get_ports scan_en]
  source /opt/signoff/sdc.tcl
  set_input_delay {*}[at_mean_arrival clk_core] -max 10.0 [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival clk_reg] -max 10.0 -add_delay [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]
  set slack [worst_slack max slow [get_ports scan_en] {}]
  report_checks -path_delay max -corner slow -from [get_ports scan_en] -format full_clock_expanded -digits 3 \
    -fields {slew cap fanout input_pin} > $report_dir/${tag}_scan_en.rpt
  puts "scan_en settling in a dead cycle: worst setup slack $slack ns at slow"
  if {$slack eq "" || $slack < 0} {
    utl::error FLW 121 "scan_en does not settle within a dead cycle ($slack ns), see $report_dir/${tag}_scan_en.rpt"
  }
}
