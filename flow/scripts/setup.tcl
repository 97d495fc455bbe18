# Kit and corner setup

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_name RM_IHPSG13_1P_256x32_c2_bm_bist
set project_root $::env(PROJECT_ROOT)
set build_dir $::env(BUILD_DIR)

set_thread_count $::env(FLOW_THREADS)

# Corners
define_corners slow fast
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram_dir/lib/${sram_name}_slow_1p08V_125C.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram_dir/lib/${sram_name}_fast_1p32V_m55C.lib

# Cells the resizer must not pick
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

proc read_physical_views {} {
  global platform_dir sram_dir sram_name
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  read_lef $sram_dir/lef/${sram_name}.lef
}

proc load_stage {name} {
  read_db $::build_dir/$name.odb
}

proc read_constraints {mode} {
  read_sdc $::project_root/flow/sdc/$mode.sdc
}

# Kit's wire model as written in its setRC.tcl
proc kit_wire_model {} {
  set model [dict create]
  foreach line [split [exec cat $::platform_dir/setRC.tcl] "\n"] {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
      dict set model $layer [list $resistance $capacitance]
    } elseif {[regexp {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $line -> kind resistance capacitance]} {
      dict set model $kind [list $resistance $capacitance]
    }
  }
  if {![dict exists $model signal] || ![dict exists $model clock] || ![dict exists $model Metal5]} {
    utl::error FLW 60 "Could not read the kit's wire model"
  }
  return $model
}

# Placement estimates scale the kit's signal wires to match the extracted design
proc set_parasitics_model {} {
  source $::platform_dir/setRC.tcl
  source $::project_root/flow/scripts/wire_rc.tcl
  lassign [dict get [kit_wire_model] signal] resistance capacitance
  set_wire_rc -signal -resistance [expr {$resistance * $::wire_signal_scale}] \
    -capacitance [expr {$capacitance * $::wire_signal_scale}]
}

proc sram_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::sram_name} {
      lappend found $inst
    }
  }
  return $found
}

# Cells and area by unit
proc report_unit_cells {tag} {
  set counts [dict create]
  set areas [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set unit [lindex [split [$inst getName] "/."] 0]
    if {![string match u_* $unit] || [string match u_*_reset $unit]} {
      set unit top
    }
    dict incr counts $unit
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {![dict exists $areas $unit]} {
      dict set areas $unit 0.0
    }
    dict set areas $unit [expr {[dict get $areas $unit] + $area}]
  }
  set file [open $::build_dir/cells_$tag.txt w]
  set total_count 0
  set total_area 0.0
  foreach unit [lsort [dict keys $counts]] {
    set line [format "%-16s %8d %12.1f" $unit [dict get $counts $unit] [dict get $areas $unit]]
    puts $line
    puts $file $line
    incr total_count [dict get $counts $unit]
    set total_area [expr {$total_area + [dict get $areas $unit]}]
  }
  set line [format "%-16s %8d %12.1f" total $total_count $total_area]
  puts $line
  puts $file $line
  close $file
}

# Clock insertion delay and skew at each corner
# The figures are OpenSTA's clock latency report over every register and SRAM
# clock pin: late arrivals carry the 5% late derate and early ones the early
# derate, so the skew holds about a tenth of the insertion delay from derates.
proc report_clock_tree_figures {tag} {
  set file [open $::build_dir/reports/${tag}_clock.rpt w]
  foreach corner {slow fast} {
    foreach clock {clk_core clk_reg} {
      sta::redirect_string_begin
      report_clock_latency -clocks $clock -scenes $corner -include_internal_latency -digits 3
      set text [sta::redirect_string_end]
      puts $file "Corner $corner\n$text"
      if {![regexp {\n\s*([-0-9.]+)\s+([-0-9.]+) latency\n\s+([-0-9.]+) skew} $text -> early late skew]} {
        utl::error FLW 30 "No clock latency for $clock at $corner"
      }
      puts [format "Clock %s at %s: insertion %.3f to %.3f ns, skew %.3f ns" $clock $corner $early $late $skew]
    }
  }
  close $file
}

# Setup and hold summary
proc report_stage_timing {tag} {
  set setup_wns [sta::worst_slack -max -corner slow]
  set setup_tns [sta::total_negative_slack -max -corner slow]
  set hold_slow [sta::worst_slack -min -corner slow]
  set hold_fast [sta::worst_slack -min -corner fast]
  puts [format "Timing after %s: setup at slow WNS %.3f ns, TNS %.3f ns; hold WNS %.3f ns at slow, %.3f ns at fast" \
    $tag $setup_wns $setup_tns $hold_slow $hold_fast]
}
