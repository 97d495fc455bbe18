# Global and detailed placement with repair

source $::env(PROJECT_ROOT)/flow/scripts/setup.tcl
source $::env(PROJECT_ROOT)/flow/scripts/kit_rules.tcl

load_stage floorplan
set ::scan_enable_free 1
read_constraints func
set_parasitics_model
set_dont_use $dont_use_cells
apply_padding

# Buffer the ports
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# Spread the cells
# Routability is judged at global route, where the reserved Metal5 tracks count.
set place_density 0.60
global_placement -timing_driven -density $place_density

# Pull each SRAM read register to its data pin
# Timing-driven placement drew some read registers hundreds of microns from
# the SRAM, and an SRAM output may drive only 64 fF, which repair_design does
# not buffer.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set row_height [expr {round(3.78 * $dbu)}]
set pulled 0
foreach sram [sram_instances] {
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    set loads {}
    foreach load [$net getITerms] {
      if {$load ne $iterm} {
        lappend loads $load
      }
    }
    if {[llength $loads] != 1} {
      continue
    }
    set load [lindex $loads 0]
    set flop [$load getInst]
    if {![string match sg13g2_*df* [[$flop getMaster] getName]] || [[$load getMTerm] getName] ne "D"} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {[$sram getOrient] eq "R0"} {
      set flop_y [expr {$pin_y - 3 * $row_height}]
    } else {
      set flop_y [expr {$pin_y + 2 * $row_height}]
    }
    $flop setLocation [expr {$pin_x - [[$flop getMaster] getWidth] / 2}] $flop_y
    incr pulled
  }
}
puts "SRAM read registers pulled to their pins: $pulled"

# Repair slew, capacitance and fanout
# The margin keeps the SRAM outputs under their 64 fF limit once routed.
estimate_parasitics -placement
repair_design -cap_margin 20 -slew_margin 20
apply_padding
detailed_placement

# Repair setup at the slow corner
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -repair_tns 100
apply_padding
detailed_placement
check_placement -verbose

# Check the grid reaches every cell
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# Report
estimate_parasitics -placement
report_unit_cells placed
set setup_wns [sta::worst_slack -max -corner slow]
set setup_tns [sta::total_negative_slack -max -corner slow]
set hold_wns [sta::worst_slack -min -corner fast]
puts [format "Setup at slow: WNS %.3f ns, TNS %.3f ns" $setup_wns $setup_tns]
puts [format "Hold at fast: WNS %.3f ns" $hold_wns]
report_checks -path_delay max -corner slow -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout input_pin} -digits 3 > $build_dir/reports/place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/place_electrical.rpt

# Fail on an unconstrained endpoint
# Scan inputs of the unstitched flops float until the chains are stitched,
# so only those are left out.
set unconstrained {}
foreach error [sta::check_timing_cmd 0 0 1 1 1 1 0] {
  puts [lindex $error 0]
  foreach name [lrange $error 1 end] {
    if {[regexp {^(.*)/(SCD|SCE)$} $name -> inst_name pin_name]} {
      set inst [[ord::get_db_block] findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [string map {\[ \\[ \] \\]} $inst_name]]
      }
      if {$inst ne "NULL" && [[$inst findITerm $pin_name] getNet] eq "NULL"} {
        continue
      }
    }
    lappend unconstrained $name
  }
}
if {[llength $unconstrained]} {
  puts "Unconstrained or unclocked: [lrange $unconstrained 0 19]"
  utl::error FLW 10 "[llength $unconstrained] unconstrained endpoints, unclocked registers or loops"
}
puts "Timing checks: every endpoint constrained, scan inputs aside"

write_db $build_dir/placed.odb
write_sdc $build_dir/placed.sdc
