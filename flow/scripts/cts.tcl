# Clock tree and timing repair

source $::env(PROJECT_ROOT)/flow/scripts/setup.tcl
source $::env(PROJECT_ROOT)/flow/scripts/kit_rules.tcl

load_stage stitched
set ::scan_enable_free 1
read_constraints func
set_parasitics_model
set_dont_use $dont_use_cells

# Build the tree
# The kit's fanout limit of 8 binds the clock nets too, so leaf clusters hold
# eight sinks at most. The double-spacing rule goes on the trunk nets before
# global route, since a rule applied here stops timing repair (ODB-0445).
repair_clock_inverters
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -balance_levels -apply_ndr none -repair_clock_nets

# Split clock nets that drive both tree cells and sinks
# Such a net is a trunk, which routes on Metal4 and Metal5 only, but the global
# router keeps a clock net that clocks a register or an SRAM on the signal
# layers. A copy of the net's driver beside it takes over the sinks, so their
# clock keeps its level and its delay. A net without a buffer or inverter as
# driver gets a buffer in front of its sinks instead.
set block [ord::get_db_block]
set split_count 0
foreach net [clock_trunk_nets] {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [clock_sink_pin $iterm]} {
      lappend sinks $iterm
    }
  }
  if {![llength $sinks]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set name "clock_split_$split_count"
  set sink_net [odb::dbNet_create $block "${name}_net"]
  $sink_net setSigType CLOCK
  if {$driver ne "" && [regexp {^sg13g2_(buf|inv)} [[[$driver getInst] getMaster] getName]]} {
    set source [$driver getInst]
    set master [$source getMaster]
    set input_net [[$source findITerm A] getNet]
    set copy [odb::dbInst_create $block $master $name]
    $copy setLocation {*}[$source getLocation]
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect $input_net
    [$copy findITerm [[$driver getMTerm] getName]] connect $sink_net
    set how "copy of [$source getName] ([$master getName])"
  } else {
    set copy [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
    set box [[[lindex $sinks 0] getInst] getBBox]
    $copy setLocation [$box xMin] [$box yMin]
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect $net
    [$copy findITerm X] connect $sink_net
    set how "buffer"
  }
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $sink_net
  }
  puts "Split [$net getName]: [llength $sinks] sinks behind $name, a $how"
  incr split_count
}
puts "Clock nets split: $split_count"
global_connect

set_placement_padding -global -left 0 -right 0
apply_padding
detailed_placement

# Time with the built tree
# Port budgets follow the tree from here on.
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement
report_clock_tree_figures cts_built

# Repair setup, then hold at both corners
# The SRAM inputs need up to 0.97 ns of hold at the slow corner, so delay
# cells stand in front of them.
repair_design -cap_margin 20 -slew_margin 20
# The margin covers the placement estimate's optimism at nine in ten of the
# worst endpoints against the extracted design (0.083 ns).
repair_timing -setup -setup_margin 0.1 -repair_tns 100

# Repair slew, capacitance and fanout again
# Setup repair can remove buffers that design repair placed.
repair_design -cap_margin 20 -slew_margin 20
repair_timing -hold -hold_margin 0.04 -setup_margin 0.0
apply_padding
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
report_unit_cells cts
report_clock_tree_figures cts
report_stage_timing cts
report_checks -path_delay max -corner slow -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout input_pin} -digits 3 > $build_dir/reports/cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout input_pin} -digits 3 > $build_dir/reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/cts_electrical.rpt

write_db $build_dir/cts.odb
write_sdc $build_dir/cts.sdc
