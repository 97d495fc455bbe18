# Other means of the power-recovery ECO, for comparison with the chosen one
#
# POWER_ATTEMPT:
#   recover  the resizer's own power recovery, repair_timing -recover_power,
#            on the extracted parasitics of the start database, with a setup
#            margin of POWER_RECOVER_MARGIN ns (default 0.15)
#   bound    every buffer that the ECO may remove removed and every other
#            cell that it may change given its smallest cell of the same
#            function, with no regard to timing: a bound on what sizing and
#            buffering can recover
# Writes reports/power_attempt_NAME.txt with the timing and limit figures and
# the counts of the change, and attempt_NAME.odb for the power estimate.

source $::env(PROJECT_ROOT)/flow/scripts/setup.tcl
source $::env(PROJECT_ROOT)/flow/scripts/kit_rules.tcl
set attempt $::env(POWER_ATTEMPT)
# The cell rules of the ECO itself
source $::env(PROJECT_ROOT)/eco/scripts/power_rules.tcl

set start $::env(START_DIR)
read_db $start/final.odb
set block [ord::get_db_block]
set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-Metal5
global_route -allow_congestion
set_parasitics_model
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $start/final_$corner.spef
}
set ::scan_enable_free 1
set ::clock_tree_built 1
read_constraints func
report_stage_timing power_attempt_start
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

switch $attempt {
  recover {
    set margin 0.15
    if {[info exists ::env(POWER_RECOVER_MARGIN)]} {
      set margin $::env(POWER_RECOVER_MARGIN)
    }
    # Registers, clock cells and the other kept cells may not change
    foreach inst [$block getInsts] {
      if {[kept_cell $inst] ne ""} {
        $inst setDoNotTouch 1
      }
    }
    set_dont_use $::dont_use_cells
    repair_timing -recover_power 100 -setup_margin $margin
  }
  bound {
    # Buffers first, as the ECO's own edit does: the resizer's parasitics
    # state allows no removal after a resize
    set buffers {}
    set others {}
    foreach inst [$block getInsts] {
      if {[kept_cell $inst] ne ""} {
        continue
      }
      set cell [get_cells [$inst getName]]
      if {[get_property [get_property $cell liberty_cell] is_buffer]} {
        set in_net [[$inst findITerm A] getNet]
        set out_net [[$inst findITerm X] getNet]
        if {$in_net ne "NULL" && $out_net ne "NULL" && ![llength [$out_net getBTerms]] && ![llength [$in_net getBTerms]]} {
          lappend buffers $cell
          continue
        }
      }
      lappend others [$inst getName]
    }
    if {[llength $buffers]} {
      rsz::remove_buffers_cmd $buffers
    }
    foreach name $others {
      set inst [$block findInst $name]
      set smaller [smaller_masters $inst]
      if {[llength $smaller]} {
        replace_cell [get_cells $name] [lindex $smaller 0]
      }
    }
  }
  default {
    utl::error FLW 150 "POWER_ATTEMPT is recover or bound, not $attempt"
  }
}

set removed 0
set resized 0
dict for {name master} $before {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr removed
  } elseif {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
}
set added [expr {[llength [$block getInsts]] - [dict size $before] + $removed}]
report_stage_timing power_attempt_$attempt
set misses [llength [regexp -all -inline {\(VIOLATED\)} [limit_report -max_fanout]]]
set file [open $build_dir/reports/power_attempt_$attempt.txt w]
puts $file "attempt $attempt"
puts $file [format "setup_wns_slow %.3f" [sta::worst_slack -max -corner slow]]
puts $file [format "setup_tns_slow %.3f" [sta::total_negative_slack -max -corner slow]]
puts $file [format "hold_wns_slow %.3f" [sta::worst_slack -min -corner slow]]
puts $file [format "hold_wns_fast %.3f" [sta::worst_slack -min -corner fast]]
puts $file "slew_cap_fanout_misses $misses"
puts $file "cells_removed $removed"
puts $file "cells_resized $resized"
puts $file "cells_added $added"
close $file
puts [exec cat $build_dir/reports/power_attempt_$attempt.txt]
write_db $build_dir/attempt_$attempt.odb
