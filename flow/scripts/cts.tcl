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

# Take the SRAM clock pins off the tree builder's sinks
# Given the SRAM clock pins, the builder made a tree of their own, whose last
# buffer drove four SRAMs across 1,300 um, and their edges missed the clock
# path's 0.22 ns. Each SRAM hangs on the register tree instead, once it is
# built.
set sram_clocks {}
foreach inst [sram_instances] {
  set iterm [$inst findITerm A_CLK]
  lappend sram_clocks [list $inst [$iterm getNet]]
  $iterm disconnect
}

clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -balance_levels -apply_ndr none -repair_clock_nets

# Hang each SRAM one level above a register leaf
# A leaf net drives register clock pins and no tree cell. Of the leaves that
# the SRAM's own clock reaches through buffers and inverters alone, the one
# whose driver is nearest the SRAM's clock pin lends its level: a copy of that
# driver on the same input net stands at the SRAM's pin edge and drives the
# pin alone. The SRAM's clock thus keeps the level and about the delay of
# that leaf's registers, on a short wire. A parent net that already holds
# eight loads, the kit's fanout limit, lends no leaf.
set block [ord::get_db_block]
proc clock_passes {iterm} {
  return [expr {[$iterm isInputSignal] && [clock_tree_pin $iterm]
    && [regexp {^sg13g2_(buf|inv)} [[[$iterm getInst] getMaster] getName]]}]
}
proc leaf_nets_below {root} {
  set leaves {}
  set pending [list $root]
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set sinks 0
    set tree 0
    foreach iterm [$net getITerms] {
      if {[clock_passes $iterm]} {
        incr tree
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[$iterm isInputSignal] && [clock_sink_pin $iterm]} {
        incr sinks
      }
    }
    if {$sinks && !$tree} {
      lappend leaves $net
    }
  }
  return $leaves
}
set sram_count 0
foreach entry $sram_clocks {
  lassign $entry sram root
  set pin_box [[$sram findITerm A_CLK] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf [leaf_nets_below $root] {
    set driver ""
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set parent [[[$driver getInst] findITerm A] getNet]
    set parent_loads 0
    foreach iterm [$parent getITerms] {
      if {[$iterm isInputSignal]} {
        incr parent_loads
      }
    }
    if {$parent_loads >= 8} {
      continue
    }
    set box [[$driver getInst] getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 70 "No register leaf below [$root getName] can lend its level to [$sram getName]"
  }
  set source [$best getInst]
  set master [$source getMaster]
  set name "clock_sram_$sram_count"
  set copy [odb::dbInst_create $block $master $name]
  set sram_net [odb::dbNet_create $block "${name}_net"]
  $sram_net setSigType CLOCK
  [$copy findITerm A] connect [[$source findITerm A] getNet]
  [$copy findITerm [[$best getMTerm] getName]] connect $sram_net
  [$sram findITerm A_CLK] connect $sram_net
  # Beside the pin, outside the pin edge and its 1 um margin
  set sram_box [$sram getBBox]
  set x [expr {$pin_x - [$master getWidth] / 2}]
  if {[$sram getOrient] eq "R0"} {
    set y [expr {[$sram_box yMin] - 2 * [$master getHeight]}]
  } else {
    set y [expr {[$sram_box yMax] + [$master getHeight]}]
  }
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  puts [format "SRAM %s: clock from %s, a copy of %s (%s) %.1f um from the pin" [$sram getName] $name \
    [$source getName] [$master getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  incr sram_count
}
if {$sram_count != [llength [sram_instances]]} {
  utl::error FLW 71 "Hung $sram_count of [llength [sram_instances]] SRAMs on the register tree"
}

# Split clock nets that drive both tree cells and sinks
# Such a net is a trunk, which routes on Metal4 and Metal5 only, but the global
# router keeps a clock net that clocks a register or an SRAM on the signal
# layers. A copy of the net's driver beside it takes over the sinks, so their
# clock keeps its level and its delay. A net without a buffer or inverter as
# driver gets a buffer in front of its sinks instead.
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
