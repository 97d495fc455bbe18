# Reset tree timing

source $::env(PROJECT_ROOT)/flow/scripts/setup.tcl
set corner $::env(RESET_CORNER)
set db $::env(RESET_DB)
set spef $::env(RESET_SPEF)
foreach path [list $db $spef] {
  if {![file exists $path]} {
    puts "FAIL: reset trees: missing $path"
    exit 1
  }
}
read_db $db
set ::clock_tree_built 1
read_constraints func
read_spef -corner $corner $spef
if {[info exists ::env(RESET_EXTRA)]} {
  source $::env(RESET_EXTRA)
}

# Time each tree from its synchronizer's output flop
# Recovery is a max check and removal a min check, both in the asynchronous
# path group.
set failed 0
puts "Reset trees at the $corner corner ([file tail $db], [file tail $spef])"
foreach {tree source} {rst_core_n u_core_reset/stage2* rst_reg_n u_reg_reset/stage2*} {
  set from {}
  foreach cell [get_cells $source] {
    if {[string match sg13g2_*df* [get_property $cell ref_name]]} {
      lappend from $cell
    }
  }
  if {[llength $from] != 1} {
    puts "FAIL: reset trees: no synchronizer output flop $source"
    exit 1
  }
  foreach {check delay} {recovery max removal min} {
    set ends [find_timing_paths -from $from -path_delay $delay -corner $corner -path_group asynchronous \
      -group_path_count 100000 -endpoint_path_count 1]
    if {![llength $ends]} {
      puts "FAIL: reset trees: $tree has no timed $check check at $corner"
      set failed 1
      continue
    }
    set worst [lindex $ends 0]
    set slack [get_property $worst slack]
    set endpoint [get_full_name [get_property $worst endpoint]]
    puts [format "%-10s %-8s %6d endpoints, worst slack %7.3f ns at %s" $tree $check [llength $ends] $slack $endpoint]
    if {$slack < 0.0} {
      puts "FAIL: reset trees: $tree $check slack $slack ns at $corner"
      set failed 1
    }
  }
}
if {$failed} {
  exit 1
}
puts "PASS: reset trees: recovery and removal met at $corner"
