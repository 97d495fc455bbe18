# Last repairs on extracted parasitics

source $::env(PROJECT_ROOT)/flow/scripts/setup.tcl
source $::env(PROJECT_ROOT)/flow/scripts/kit_rules.tcl

# Take the routed database in the first round and the first round's result
# in the second. Each round runs in a session of its own, since a second
# repair in one session stopped on a net whose global route it could not
# rebuild (RSZ-0074).
set final_dir $build_dir/final
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set eco_input [expr {$round == 1 ? "$build_dir/routed.odb" : "$final_dir/final.odb"}]
puts "ECO round $round on $eco_input"
read_db $eco_input
set ::scan_enable_free 1
set ::clock_tree_built 1
read_constraints func
set_parasitics_model
set_dont_use $dont_use_cells
apply_padding
set block [ord::get_db_block]

# Layers and capacity as in the route stage
set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.45
set_global_routing_layer_adjustment TopMetal1 0.15
file mkdir $final_dir

# Extract a routed database in a session of its own
# Extraction drops the router's patches from the database it runs on, so the
# session that writes the final database never extracts.
proc read_extracted {db_file spef_file} {
  puts "Extracting $db_file"
  exec env EXTRACT_DB=$db_file EXTRACT_SPEF=$spef_file \
    openroad -no_init -no_splash -exit -threads $::env(FLOW_THREADS) \
    $::project_root/flow/scripts/extract.tcl >& $::build_dir/logs/extract.log
  set stem [file rootname $spef_file]
  foreach corner {slow fast} {
    read_spef -corner $corner ${stem}_$corner.spef
  }
}

# Count what is left to repair
proc count_violations {} {
  set count 0
  foreach corner {slow fast} {
    foreach check {max min} {
      if {[sta::worst_slack -$check -corner $corner] < 0.0} {
        incr count
      }
    }
  }
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set text [sta::redirect_string_end]
  incr count [regexp -all {VIOLATED} $text]
  incr count [check_antennas]
  return $count
}

# Read the input's parasitics
read_extracted $eco_input $final_dir/input_$round.spef
set spef_stem $final_dir/input_$round
report_stage_timing extracted
set left [count_violations]
puts "Violations left before ECO round $round: $left"

# Repair
# Rerouting the changed nets moves their wires, so the round is extracted
# again and judged, and the second round takes what the first left.
if {$left > 0} {
  # Note every placed cell and its master
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  # Take the trunk rule off during repair
  # Repair and incremental global route have stopped on clock nets that carry
  # a non-default rule (ODB-0445, GRT-0183).
  set trunk_nets {}
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      lappend trunk_nets [list $net [$net getNonDefaultRule]]
      $net setNonDefaultRule NULL
    }
  }

  # Repair on the extracted parasitics
  remove_fillers
  global_route -start_incremental
  repair_design -cap_margin 10 -slew_margin 10
  # Repair estimates the parasitics of the nets it changes, and a round with
  # 0.02 ns of margin left a clock gating check 0.134 ns short once rerouted.
  # The second round sizes and swaps only: rebuffering there stopped on a
  # net rerouted in the first round, whose global route it could not rebuild
  # (RSZ-0074).
  set buffering [expr {$round > 1 ? "-skip_buffering" : ""}]
  # Setup repair keeps the buffers that design repair placed. Design repair
  # does not run again after the timing repairs, since on a net that hold
  # repair has just buffered it can stop for want of the net's global route
  # (RSZ-0074; seen in either round). The upsizing below takes the slow edges
  # that the timing repairs leave, and the round's own extraction and the
  # second round judge the rest.
  repair_timing -setup -setup_margin 0.15 -repair_tns 100 -skip_buffer_removal {*}$buffering
  repair_timing -hold -hold_margin 0.03 -setup_margin 0.0

  # Upsize the drivers of slow edges
  # On extracted parasitics repair_design reported slew violations and changed
  # nothing: in run 16 an inverter kept 36 loads with a 1.28 ns edge. Each
  # such driver takes the strongest cell of its kind.
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set upsized [dict create]
  foreach {line pin_name} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $text] {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
      if {$inst eq "NULL" || [dict exists $upsized [$inst getName]]} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> kind strength]} {
        continue
      }
      set best ""
      set best_strength $strength
      foreach candidate [[ord::get_db] getLibs] {
        foreach cell [$candidate getMasters] {
          if {[regexp "^${kind}_(\[0-9\]+)\$" [$cell getName] -> size] && $size > $best_strength
              && [lsearch -exact $dont_use_cells [$cell getName]] < 0} {
            set best [$cell getName]
            set best_strength $size
          }
        }
      }
      if {$best ne ""} {
        $inst swapMaster [[ord::get_db] findMaster $best]
        dict set upsized [$inst getName] $best
        puts "Upsized [$inst getName] from $master to $best for a slow edge at $pin_name"
      }
    }
  }

  # Buffer each SRAM input that arrives with a slow edge
  # repair_design leaves the nets into the SRAMs alone, and a hold delay cell
  # drove LUT1's A_MEN over a long wire at 0.89 ns against 0.60 ns.
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  # insert_buffer crashed here (odb::_dbBlock::makeNewName), so the buffer
  # is made by hand.
  set row_height [expr {round(3.78 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
  set buffered 0
  foreach {line inst_name pin_name} [regexp -all -inline -line {^(\S+/u_macro)/(\S+)\s.*VIOLATED} $text] {
    set sram [$block findInst $inst_name]
    set iterm [$sram findITerm $pin_name]
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set offset [expr {[$sram getOrient] eq "R0" ? -2 * $row_height : 2 * $row_height}]
    set net [$iterm getNet]
    set buffer [odb::dbInst_create $block $buffer_master "sram_input_buffer_${round}_$buffered"]
    $buffer setLocation $pin_x [expr {$pin_y + $offset}]
    $buffer setPlacementStatus PLACED
    set buffered_net [odb::dbNet_create $block "sram_input_${round}_$buffered"]
    $iterm disconnect
    $iterm connect $buffered_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered_net
    incr buffered
    puts "Buffered $inst_name/$pin_name"
  }
  global_connect
  apply_padding
  detailed_placement

  # Buffer each clock gate enable that arrives with a slow edge
  # Liberty allows 2.5 ns, and a canceller lane's gate took its enable with a
  # 0.98 ns edge over a long wire, which cost 0.455 ns of setup time and left
  # the gating check 0.14 ns short after two rounds of repair. A buffer beside
  # the enable's driver takes over the gate's branch.
  set gate_buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
  set gate_buffered 0
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_s?lgcp} [[$inst getMaster] getName]]} {
      continue
    }
    set gate [$inst findITerm GATE]
    set slew [get_property [get_pins [$inst getName]/GATE] slew_max]
    if {$slew < 0.4} {
      continue
    }
    set net [$gate getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    set buffer [odb::dbInst_create $block $gate_buffer_master "gate_enable_buffer_${round}_$gate_buffered"]
    $buffer setLocation {*}[[$driver getInst] getLocation]
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block "gate_enable_${round}_$gate_buffered"]
    $gate disconnect
    $gate connect $branch
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    puts [format "Buffered the enable of %s (%.3f ns edge)" [$inst getName] $slew]
    incr gate_buffered
  }
  if {$gate_buffered} {
    global_connect
    apply_padding
    detailed_placement
  }

  # Log every cell that the round added, resized or moved
  set changes [open $build_dir/reports/eco_round_$round.txt w]
  set counts [dict create added 0 resized 0 moved 0]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    lassign [$inst getLocation] x y
    if {![dict exists $before $name]} {
      set change added
    } else {
      lassign [dict get $before $name] location old_master
      if {$old_master ne $master} {
        set change "resized from $old_master"
      } elseif {$location ne [list $x $y]} {
        set change moved
      } else {
        continue
      }
    }
    dict incr counts [lindex $change 0]
    puts $changes [format "%-60s %-20s (%.2f, %.2f) %s" $name $master [expr {$x / 1000.0}] [expr {$y / 1000.0}] $change]
  }
  dict set counts removed 0
  dict for {name item} $before {
    set old_master [lindex $item 1]
    if {[$block findInst $name] eq "NULL" && ![string match sg13g2_fill* $old_master]} {
      dict incr counts removed
      puts $changes [format "%-60s %-20s removed" $name $old_master]
    }
  }
  close $changes
  puts "ECO round $round changed cells: [dict get $counts added] added, [dict get $counts resized] resized,\
    [dict get $counts moved] moved, [dict get $counts removed] removed (reports/eco_round_$round.txt)"

  # Unroute every net on a new, moved or resized cell
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO nets unrouted: [dict size $touched]"
  global_route -end_incremental -congestion_report_file $build_dir/reports/eco_congestion.rpt
  foreach item $trunk_nets {
    lassign $item net rule
    $net setNonDefaultRule $rule
  }

  # Route the changed nets
  # Markers that the route stage could not clear stay stubborn here too, so
  # the router stops after ten rounds.
  set route_args [list -output_drc $build_dir/reports/eco_drc.rpt -droute_end_iter 10 -verbose 1]
  detailed_route {*}$route_args
  for {set pass 1} {$pass <= 3 && [check_antennas] > 0} {incr pass} {
    repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10
    detailed_route {*}$route_args
  }

  # Fill again
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  remove_padded_fill
  global_connect
  check_placement -verbose

  # Judge the round on its own extraction
  write_db $final_dir/eco_$round.odb
  read_extracted $final_dir/eco_$round.odb $final_dir/eco_$round.spef
  set spef_stem $final_dir/eco_$round
  report_stage_timing eco_$round
  set left [count_violations]
  puts "Violations left after ECO round $round: $left"
}

# Write the final views
write_db $final_dir/final.odb
write_def $final_dir/final.def
write_verilog $final_dir/final.v
write_sdc $final_dir/final.sdc

# Keep the parasitics of the final database
foreach suffix {"" _slow _fast} {
  file copy -force $spef_stem$suffix.spef $final_dir/final$suffix.spef
}
report_stage_timing final
report_clock_tree_figures final
puts "Violations left in the final database: [count_violations]"
report_checks -path_delay max -corner slow -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout input_pin} -digits 3 > $build_dir/reports/final_setup.rpt
report_checks -path_delay min -corner slow -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout input_pin} -digits 3 > $build_dir/reports/final_hold_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout input_pin} -digits 3 > $build_dir/reports/final_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/final_electrical.rpt
check_antennas -report_file $build_dir/reports/final_antennas.rpt

# Draw the layout
gui::show "source $project_root/flow/scripts/layout_image.tcl" false
