# Scan chain stitching

source $::env(PROJECT_ROOT)/flow/scripts/setup.tcl
source $::env(PROJECT_ROOT)/flow/scripts/kit_rules.tcl

load_stage placed
set ::scan_enable_free 1
read_constraints func
set_parasitics_model
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Share each tie cell among nearby tied pins
# The scan stage gives every tied pin its own tie cell. A tie net has no
# timing arc, so up to eight pins within 30 um share one cell safely. Ties on
# output ports, such as the unstitched scan outputs, stay alone. This runs in
# a fresh session: after timing-driven placement, repair_design crashed on the
# deleted ties.
set tie_reach [expr {round(30.0 * $dbu)}]
set tie_fanout 8
foreach {tie_master tie_port} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
  set ties {}
  set bins [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tie_master} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend ties [list $inst $x $y]
    dict lappend bins [list [expr {$x / $tie_reach}] [expr {$y / $tie_reach}]] [list $inst $x $y]
  }
  set taken [dict create]
  set kept 0
  foreach tie [lsort -integer -index 2 [lsort -integer -index 1 $ties]] {
    lassign $tie keeper x y
    if {[dict exists $taken $keeper]} {
      continue
    }
    dict set taken $keeper 1
    incr kept
    set keeper_net [[$keeper findITerm $tie_port] getNet]
    if {[llength [$keeper_net getBTerms]]} {
      continue
    }
    set room [expr {$tie_fanout - [llength [$keeper_net getITerms]] + 1}]
    set bin_x [expr {$x / $tie_reach}]
    set bin_y [expr {$y / $tie_reach}]
    set near {}
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key [list [expr {$bin_x + $dx}] [expr {$bin_y + $dy}]]
        if {![dict exists $bins $key]} {
          continue
        }
        foreach other [dict get $bins $key] {
          lassign $other inst other_x other_y
          if {[dict exists $taken $inst]} {
            continue
          }
          set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
          if {$distance <= $tie_reach} {
            lappend near [list $inst $distance]
          }
        }
      }
    }
    foreach other [lsort -integer -index 1 $near] {
      set inst [lindex $other 0]
      set net [[$inst findITerm $tie_port] getNet]
      set loads [expr {[llength [$net getITerms]] - 1}]
      if {$loads > $room || [llength [$net getBTerms]]} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $inst} {
          $iterm disconnect
          $iterm connect $keeper_net
        }
      }
      dict set taken $inst 1
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      set room [expr {$room - $loads}]
      if {$room <= 0} {
        break
      }
    }
  }
  puts "Tie cells $tie_master: [llength $ties] merged into $kept"
}

# Clock port behind a clock pin, through gates and buffers
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

# Sort the scan flops by clock
set domains [dict create clk_core {} clk_reg {}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  if {![dict exists $domains $clock]} {
    utl::error FLW 20 "Scan flop [$inst getName] is clocked from '$clock'"
  }
  set box [$inst getBBox]
  dict lappend domains $clock [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}]]
}
foreach clock {clk_core clk_reg} {
  puts "Scan flops on $clock: [llength [dict get $domains $clock]]"
}

# Order flops by a serpentine over horizontal bands
# Bands of 36 um balance the wire along a band against the wire between
# bands at this flop density.
set band_height [expr {round(36.0 * $dbu)}]
proc serpentine {flops band_height} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set band [expr {$y / $band_height}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $inst $band $key]
  }
  set ordered {}
  foreach item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
    lappend ordered [lindex $item 0]
  }
  return $ordered
}

# Cut the core flops into seven balanced chains and the register flops into one
set core_order [serpentine [dict get $domains clk_core] $band_height]
set core_chains 7
set core_count [llength $core_order]
set chains {}
set clocks {}
set first 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set length [expr {$core_count / $core_chains + ($chain < $core_count % $core_chains ? 1 : 0)}]
  lappend chains [lrange $core_order $first [expr {$first + $length - 1}]]
  lappend clocks clk_core
  incr first $length
}
lappend chains [serpentine [dict get $domains clk_reg] $band_height]
lappend clocks clk_reg

# Keep synchronizer first stages off the chain ends
# A first stage samples an asynchronous input, so it may not drive scan_out.
proc first_stage {inst} {
  return [regexp {(_sync|_reset)/stage1\$} [$inst getName]]
}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set flops [lindex $chains $chain]
  set last [expr {[llength $flops] - 1}]
  set index $last
  while {$index >= 0 && [first_stage [lindex $flops $index]]} {
    incr index -1
  }
  if {$index < 0} {
    utl::error FLW 21 "Chain $chain holds only synchronizer first stages"
  }
  if {$index != $last} {
    set moved [lindex $flops $index]
    set flops [concat [lreplace $flops $index $index] [list $moved]]
    puts "Chain $chain: [$moved getName] moved to the end, after a synchronizer first stage"
    lset chains $chain $flops
  }
}

# Find the buffered scan enable
set enable_net [[$block findBTerm scan_en] getNet]
foreach iterm [$enable_net getITerms] {
  set inst [$iterm getInst]
  if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    set enable_net [[$inst findITerm X] getNet]
  }
}
puts "Scan enable net: [$enable_net getName]"

# Stitch each chain from scan_in to scan_out
set scan_wire 0.0
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set flops [lindex $chains $chain]

  # Buffer the scan input next to its pin
  set in_term [$block findBTerm "scan_in\[$chain\]"]
  set in_net [$in_term getNet]
  set pin_box [$in_term getBBox]
  set pin_x [$pin_box xMin]
  set pin_y [$pin_box yMin]
  set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  $in_buffer setLocation $pin_x [expr {$pin_y + round(15.0 * $dbu)}]
  $in_buffer setPlacementStatus PLACED
  [$in_buffer findITerm A] connect $in_net
  set previous_net [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$in_buffer findITerm X] connect $previous_net

  # Chain the flops
  set previous_box [$in_buffer getBBox]
  foreach inst $flops {
    [$inst findITerm SCD] connect $previous_net
    [$inst findITerm SCE] connect $enable_net
    set previous_net [[$inst findITerm Q] getNet]
    set box [$inst getBBox]
    set hop [expr {abs([$box xMin] - [$previous_box xMin]) + abs([$box yMin] - [$previous_box yMin])}]
    set scan_wire [expr {$scan_wire + $hop / double($dbu)}]
    set previous_box $box
  }

  # Drive the scan output through a buffer next to its pin
  # The port is tied low in the RTL, so its tie cell goes.
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$out_term getNet]
  foreach iterm [$out_net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    } else {
      utl::error FLW 22 "scan_out\[$chain\] is driven by [$inst getName]"
    }
  }
  set pin_box [$out_term getBBox]
  set pin_x [$pin_box xMin]
  set pin_y [$pin_box yMin]
  set out_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  $out_buffer setLocation $pin_x [expr {$pin_y + round(15.0 * $dbu)}]
  $out_buffer setPlacementStatus PLACED
  [$out_buffer findITerm A] connect $previous_net
  [$out_buffer findITerm X] connect $out_net
  puts [format "Chain %d: %s, %d flops" $chain [lindex $clocks $chain] [llength $flops]]
}
global_connect

# Check that no scan pin floats
set floating 0
foreach inst [$block getInsts] {
  foreach pin_name {SCD SCE} {
    set iterm [$inst findITerm $pin_name]
    if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating} {
  utl::error FLW 23 "$floating scan pins left unconnected"
}

# Write the chain report
set report [open $build_dir/scan_chains.txt w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set flops [lindex $chains $chain]
  set names {}
  foreach inst $flops {
    lappend names [string map {\\ ""} [$inst getName]]
  }
  puts $report "$chain [lindex $clocks $chain] [llength $flops] [join $names { }]"
}
close $report

# Repair the long scan nets and the scan enable tree
estimate_parasitics -placement
repair_design -cap_margin 20 -slew_margin 20
apply_padding
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
puts [format "Scan chain length from flop to flop: %.0f um" $scan_wire]
set setup_wns [sta::worst_slack -max -corner slow]
set hold_wns [sta::worst_slack -min -corner fast]
puts [format "Setup at slow: WNS %.3f ns" $setup_wns]
puts [format "Hold at fast: WNS %.3f ns" $hold_wns]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/stitch_electrical.rpt

# Fail on an unconstrained endpoint
set unconstrained {}
foreach error [sta::check_timing_cmd 0 0 1 1 1 1 0] {
  puts [lindex $error 0]
  lappend unconstrained {*}[lrange $error 1 end]
}
if {[llength $unconstrained]} {
  puts "Unconstrained or unclocked: [lrange $unconstrained 0 19]"
  utl::error FLW 24 "[llength $unconstrained] unconstrained endpoints, unclocked registers or loops"
}
puts "Timing checks: every endpoint constrained"

write_db $build_dir/stitched.odb
write_verilog $build_dir/stitched.v
