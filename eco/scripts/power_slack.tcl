# Worst setup slack at the slow corner through each cell's outputs
# Writes one line per instance with output pins that some timed path passes:
# name and the worst setup slack of its output pins in ns.

source $::env(PROJECT_ROOT)/flow/scripts/setup.tcl

set stem $::env(POWER_SLACK_STEM)
read_db $stem.odb
foreach corner {slow fast} {
  read_spef -corner $corner ${stem}_$corner.spef
}
set ::scan_enable_free 1
set ::clock_tree_built 1
read_constraints func
report_stage_timing power_slack
set file [open $::env(POWER_SLACK_OUT) w]
set timed 0
foreach inst [get_cells -hierarchical *] {
  set worst ""
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e20} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst ne ""} {
    puts $file [join [list [get_full_name $inst] [format %.4f $worst]] \t]
    incr timed
  }
}
close $file
puts "Cells with a timed output: $timed"
