# Floorplan and scan check

source $::env(PROJECT_ROOT)/flow/scripts/setup.tcl
source $::env(PROJECT_ROOT)/flow/scripts/kit_rules.tcl

if {[info exists ::env(CHECK_DB)]} {
  set check_db $::env(CHECK_DB)
} else {
  set check_db $build_dir/placed.odb
}
puts "Checking $check_db"
read_db $check_db
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Targets
set utilization_low 0.49
set utilization_high 0.62
set halo 20.0
set single_channel 40.0
set shared_channel 80.0
set strap_pitch 68.04
set register_first 500.0
set register_last 750.0

set failures 0
proc verdict {name passed detail} {
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_of {object} {
  set box [$object getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Find the outline and the notch
proc rect_of {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}
set die [rect_of [$block getDieArea]]
set core [rect_of [$block getCoreArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
lassign $core core_x0 core_y0 core_x1 core_y1
set notch {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "TopMetal2"} {
    set notch [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
verdict notch [expr {[llength $notch] == 4}] "notch obstruction on TopMetal2 [expr {[llength $notch] == 4 ? [lmap v $notch {um $v}] : {missing}}]"
if {[llength $notch] != 4} {
  exit 1
}
lassign $notch notch_x0 notch_y0
set margin_x [expr {$core_x0 - $die_x0}]
set margin_y [expr {$core_y0 - $die_y0}]
set core_notch [list [expr {$notch_x0 - $margin_x}] [expr {$notch_y0 - $margin_y}] $die_x1 $die_y1]
set width [um [expr {$die_x1 - $die_x0}]]
set height [um [expr {$die_y1 - $die_y0}]]
verdict aspect [expr {abs($width / $height - 1.3) < 0.01}] [format "die %.2f x %.2f um, aspect %.3f" $width $height [expr {$width / $height}]]
verdict notch_quarter [expr {abs([um $notch_x0] - $width / 2) < 5 && abs([um $notch_y0] - $height / 2) < 5}] \
  [format "notch corner at (%.2f, %.2f)" [um $notch_x0] [um $notch_y0]]

# Notch clear on every routing layer
set blocked_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $notch} {
    lappend blocked_layers [[$box getTechLayer] getName]
  }
}
set open_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getName] ni $blocked_layers} {
    lappend open_layers [$layer getName]
  }
}
verdict notch_layers [expr {[llength $open_layers] == 0}] "routing layers open in the notch: [expr {[llength $open_layers] ? $open_layers : {none}}]"

# Utilization on the L-shaped core, padding, fill and decap not counted
set core_area [expr {([um $core_x1] - [um $core_x0]) * ([um $core_y1] - [um $core_y0]) \
  - ([um $core_x1] - [um [lindex $core_notch 0]]) * ([um $core_y1] - [um [lindex $core_notch 1]])}]
set cell_area 0.0
set sram_area 0.0
set cells {}
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
    lappend srams $inst
  } else {
    lappend cells $inst
    if {[$master getType] ne "CORE_SPACER" && ![regexp {_(fill|decap)} [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
}
set utilization [expr {($cell_area + $sram_area) / $core_area}]
verdict utilization [expr {$utilization >= $utilization_low && $utilization <= $utilization_high}] \
  [format "%.1f%% of the L-shaped core (%.0f um2), cells %.0f um2, SRAMs %.0f um2" \
    [expr {100 * $utilization}] $core_area $cell_area $sram_area]

# SRAMs: count, legality and pitch
verdict sram_count [expr {[llength $srams] == 8}] "[llength $srams] SRAMs"
set illegal {}
foreach inst $srams {
  set box [box_of $inst]
  lassign $box x0 y0 x1 y1
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend illegal "$name is not fixed"
  }
  if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1 || [overlaps $box $core_notch]} {
    lappend illegal "$name leaves the L-shaped core"
  }
  if {$x0 % 5 || $y0 % 5} {
    lappend illegal "$name is off the manufacturing grid"
  }
  set rows [expr {($y0 - $core_y0) / ($strap_pitch * $dbu)}]
  if {abs($rows - round($rows)) > 1e-6} {
    lappend illegal "$name is off the strap pitch"
  }
  foreach other $srams {
    if {$other ne $inst && [overlaps $box [box_of $other]]} {
      lappend illegal "$name overlaps [$other getName]"
    }
  }
}
verdict sram_legal [expr {[llength $illegal] == 0}] [expr {[llength $illegal] ? [join $illegal "; "] : "inside the core, on grid and pitch, no overlap"}]

# SRAM pin edges face channels
# Pins are on the bottom edge of the master: R0 faces down and MX faces up.
set channel_faults {}
foreach inst $srams {
  lassign [box_of $inst] x0 y0 x1 y1
  set faces_up [expr {[$inst getOrient] eq "MX"}]
  if {[$inst getOrient] ni {R0 MX}} {
    lappend channel_faults "[$inst getName] has orientation [$inst getOrient]"
    continue
  }
  set depth [expr {$faces_up ? $core_y1 - $y1 : $y0 - $core_y0}]
  if {$faces_up && $x1 > [lindex $core_notch 0] && $y1 <= [lindex $core_notch 1]} {
    set depth [expr {[lindex $core_notch 1] - $y1}]
  }
  set needed $single_channel
  foreach other $srams {
    if {$other eq $inst} {
      continue
    }
    lassign [box_of $other] ox0 oy0 ox1 oy1
    if {$ox0 >= $x1 || $ox1 <= $x0} {
      continue
    }
    if {$faces_up && $oy0 >= $y1 && $oy0 - $y1 < $depth} {
      set depth [expr {$oy0 - $y1}]
      set needed [expr {[$other getOrient] eq "R0" ? $shared_channel : $single_channel}]
    }
    if {!$faces_up && $oy1 <= $y0 && $y0 - $oy1 < $depth} {
      set depth [expr {$y0 - $oy1}]
      set needed [expr {[$other getOrient] eq "MX" ? $shared_channel : $single_channel}]
    }
  }
  if {[um $depth] < $needed} {
    lappend channel_faults [format "%s faces %.2f um, needs %.0f" [$inst getName] [um $depth] $needed]
  }
}
verdict sram_channels [expr {[llength $channel_faults] == 0}] \
  [expr {[llength $channel_faults] ? [join $channel_faults "; "] : "every pin edge faces a channel of 40 um, or 80 um when shared"}]

# Halos: no cell within 20 um of an SRAM edge other than its pin edge
set keepouts {}
foreach inst $srams {
  lassign [box_of $inst] x0 y0 x1 y1
  set margin [expr {round($halo * $dbu)}]
  if {[$inst getOrient] eq "MX"} {
    lappend keepouts [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] $y1] $inst
  } else {
    lappend keepouts [list [expr {$x0 - $margin}] $y0 [expr {$x1 + $margin}] [expr {$y1 + $margin}]] $inst
  }
}
set intruders {}
foreach inst $cells {
  if {![$inst isPlaced]} {
    continue
  }
  set box [box_of $inst]
  foreach {keepout sram} $keepouts {
    if {[overlaps $box $keepout]} {
      lappend intruders "[$inst getName] near [$sram getName]"
    }
  }
  if {[overlaps $box $core_notch] && [lindex $box 3] > [lindex $core_notch 1]} {
    lappend intruders "[$inst getName] in the notch"
  }
}
verdict halos [expr {[llength $intruders] == 0}] \
  [expr {[llength $intruders] ? "[llength $intruders] cells, first [lrange $intruders 0 4]" : "no cell in a halo or the notch"}]

# Pin sides and layers
proc pin_side {bterm} {
  global die_x0 die_y0 die_x1 die_y1 notch_x0 notch_y0
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    return [list none none]
  }
  set boxes [[lindex $pins 0] getBoxes]
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] <= $die_x0} {
    return [list west $layer]
  }
  if {[$box yMin] <= $die_y0} {
    return [list south $layer]
  }
  if {[$box yMax] >= $die_y1 && [$box xMax] <= $notch_x0} {
    return [list north $layer]
  }
  if {[$box xMax] == $notch_x0 && [$box yMin] >= $notch_y0} {
    return [list notch_west $layer]
  }
  if {[$box yMax] == $notch_y0 && [$box xMin] >= $notch_x0} {
    return [list notch_south $layer]
  }
  return [list interior $layer]
}

set expected_sides {
  rx_* west itp_* north dac_* notch_west obs_* notch_south
  reg_* south scan_* south clk_* south rst_* south
}
set side_layers {west Metal3 notch_west Metal3 north Metal4 south Metal4 notch_south Metal4}
set pin_faults {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set name [$bterm getName]
  lassign [pin_side $bterm] side layer
  set expected none
  foreach {pattern edge} $expected_sides {
    if {[string match $pattern $name]} {
      set expected $edge
      break
    }
  }
  if {$side ne $expected} {
    lappend pin_faults "$name on $side, expected $expected"
  } elseif {$layer ne [dict get $side_layers $side]} {
    lappend pin_faults "$name on $layer"
  }
  if {[string match reg_* $name]} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {$x < $register_first || $x > $register_last} {
      lappend pin_faults [format "%s at x = %.2f um" $name $x]
    }
  }
  if {$name eq "clk_core"} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {abs($x - 0.42 * $width) > 10.0} {
      lappend pin_faults [format "clk_core at x = %.2f um, not near 0.42 W" $x]
    }
  }
}
verdict pins [expr {[llength $pin_faults] == 0 && $signal_pins == 266}] \
  [expr {[llength $pin_faults] ? "[llength $pin_faults] faults, first [lrange $pin_faults 0 4]" : "$signal_pins signal pins on their edges and layers"}]

# Pins clear of the supply shapes on their layer
set supply_shapes {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      lappend supply_shapes [list [[$wire getTechLayer] getName] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
    }
  }
}
set pin_clearance [expr {round(0.5 * $dbu)}]
set close_pins {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      foreach shape $supply_shapes {
        lassign $shape shape_layer x0 y0 x1 y1
        if {$shape_layer eq $layer && [$box xMax] + $pin_clearance > $x0 && [$box xMin] - $pin_clearance < $x1
            && [$box yMax] + $pin_clearance > $y0 && [$box yMin] - $pin_clearance < $y1} {
          lappend close_pins "[$bterm getName] on $layer"
          break
        }
      }
    }
  }
}
verdict pin_clearance [expr {[llength $supply_shapes] > 0 && [llength $close_pins] == 0}] \
  [expr {[llength $close_pins] ? "[llength $close_pins] pins within 0.5 um of a supply shape, first [lrange $close_pins 0 4]" : "every signal pin 0.5 um or more from the supply shapes on its layer"}]

# Scan flops
set scan_flops 0
set plain_flops {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_sdf} $master]} {
    incr scan_flops
  } elseif {[regexp {^sg13g2_df} $master]} {
    lappend plain_flops [$inst getName]
  }
}
verdict scan [expr {$scan_flops > 0 && [llength $plain_flops] == 0}] \
  "$scan_flops scan flops, [llength $plain_flops] plain flops [lrange $plain_flops 0 4]"

# Padding: padded cells keep one empty site on each side
set padded [padded_masters]
set site_width [expr {round($track_pitch_x * $dbu)}]
set rows_by_y [dict create]
foreach inst $cells {
  if {[$inst isPlaced]} {
    dict lappend rows_by_y [lindex [$inst getLocation] 1] $inst
  }
}
set crowded {}
dict for {y row} $rows_by_y {
  set sorted [lsort -integer -index 0 [lmap inst $row {list [[$inst getBBox] xMin] [[$inst getBBox] xMax] $inst}]]
  for {set i 0} {$i < [llength $sorted]} {incr i} {
    lassign [lindex $sorted $i] x0 x1 inst
    if {[[$inst getMaster] getName] ni $padded} {
      continue
    }
    if {$i > 0 && $x0 - [lindex $sorted [expr {$i - 1}] 1] < $site_width} {
      lappend crowded [$inst getName]
    } elseif {$i < [llength $sorted] - 1 && [lindex $sorted [expr {$i + 1}] 0] - $x1 < $site_width} {
      lappend crowded [$inst getName]
    }
  }
}
verdict padding [expr {[llength $crowded] == 0}] \
  "[llength $crowded] padded cells with an occupied neighbour site [lrange $crowded 0 4]"

# Routing layers: nothing of the block on TopMetal2
set top_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2"} {
        incr top_shapes
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "TopMetal2"} {
        incr top_shapes
      }
    }
  }
}
set routing_settings [exec grep -h "set_routing_layers" {*}[glob $::env(PROJECT_ROOT)/flow/scripts/*.tcl]]
set top_routing [regexp {TopMetal2} $routing_settings]
verdict top_metal2 [expr {$top_shapes == 0 && !$top_routing}] \
  "$top_shapes shapes or pins on TopMetal2, flow routing layers: [string trim $routing_settings]"

# Reserved Metal5 tracks stay clear of the grid
# Each reserved track holds a minimum-width wire of the chip, so a supply
# shape within the minimum spacing of it counts as well as one on it.
set metal5 [$tech findLayer Metal5]
set metal5_spacing [$metal5 getSpacing]
set reserved {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $metal5 && [$box getDY] < $dbu} {
    lappend reserved [list [$box yMin] [$box yMax]]
  }
}
set touching 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      set shapes {}
      if {[$wire isVia]} {
        set via [$wire getBlockVia]
        if {$via eq "NULL"} {
          set via [$wire getTechVia]
        }
        set origin [lindex [$wire getViaXY] 1]
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] eq $metal5} {
            lappend shapes [list [expr {$origin + [$box yMin]}] [expr {$origin + [$box yMax]}]]
          }
        }
      } elseif {[$wire getTechLayer] eq $metal5} {
        lappend shapes [list [$wire yMin] [$wire yMax]]
      }
      foreach shape $shapes {
        foreach track $reserved {
          if {[lindex $shape 0] < [lindex $track 1] + $metal5_spacing
              && [lindex $track 0] - $metal5_spacing < [lindex $shape 1]} {
            incr touching
          }
        }
      }
    }
  }
}
verdict reserved_tracks [expr {[llength $reserved] > 0 && $touching == 0}] \
  "[llength $reserved] reserved Metal5 tracks, $touching supply shapes on them or within [um $metal5_spacing] um"

# Verdict
if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
