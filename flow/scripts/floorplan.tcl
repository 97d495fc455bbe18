# L-shaped floorplan, macros, pins and power grid

source $::env(PROJECT_ROOT)/flow/scripts/setup.tcl
source $::env(PROJECT_ROOT)/flow/scripts/kit_rules.tcl

read_physical_views
load_stage scan
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc to_dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# Measure cell and SRAM area after scan replacement
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "Standard-cell area %.0f um2, SRAM area %.0f um2" $cell_area $sram_area]

# Size the outline for the target utilization
# The die is a bounding box of width 1.3 times its height with the north-east
# quarter cut away. The core is the remaining L inset by the margins.
set utilization 0.51
set aspect 1.3
set row_height 3.78
set margin_x 10.08
set margin_y 11.34
set core_target [expr {($cell_area + $sram_area) / $utilization}]
set quad_a [expr {$aspect - $aspect / 4.0}]
set quad_b [expr {-(2.0 * $margin_y * $aspect + 2.0 * $margin_x)}]
set quad_c [expr {4.0 * $margin_x * $margin_y - $core_target}]
set height [expr {(-$quad_b + sqrt($quad_b * $quad_b - 4.0 * $quad_a * $quad_c)) / (2.0 * $quad_a)}]
set height [expr {2.0 * $margin_y + [snap_up [expr {$height - 2.0 * $margin_y}] $row_height]}]
set width [snap [expr {$aspect * $height}] $track_pitch_x]
set notch_x [snap [expr {$width / 2.0}] $track_pitch_x]
set notch_y [expr {2.0 * $margin_y + [snap [expr {$height / 2.0 - 2.0 * $margin_y}] $row_height]}]
puts [format "Die %.2f x %.2f um, notch from (%.2f, %.2f)" $width $height $notch_x $notch_y]

# Create the die and the L-shaped core
set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$width - $margin_x}]
set core_top [expr {$height - $margin_y}]
set core_notch_x [expr {$notch_x - $margin_x}]
set core_notch_y [expr {$notch_y - $margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $width 0 $width $height 0 $height] \
  -core_area [list $core_left $core_bottom $core_right $core_bottom \
    $core_right $core_notch_y $core_notch_x $core_notch_y \
    $core_notch_x $core_top $core_left $core_top]

# Measure the L-shaped core from its rows
set core_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set core_area [expr {$core_area + [$box dx] * [$box dy] / double($dbu * $dbu)}]
}
puts [format "Core area %.0f um2, utilization %.1f%%" $core_area \
  [expr {100.0 * ($cell_area + $sram_area) / $core_area}]]

# Create tracks on the cell grid
# The platform's tracks miss the cell grid. Metal5 tracks start at the die's
# lower edge, which the reserved tracks count from.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Macro geometry
# Macros stand on the Metal5 strap pitch, so every SRAM sees the same straps.
# The pitch is 18 rows, which gives the LUT and capture channels 85 um at
# three pitches, and puts a VDD strap across each SRAM supply pin in either
# orientation.
set strap_pitch 68.04
set strap_offset 16.8
set strap_width 0.64
set sram_width 416.64
set sram_height 118.78
set halo 20.0
set single_channel 40.0

proc strap_row {y} {
  return [expr {$::core_bottom + floor(($y - $::core_bottom) / $::strap_pitch + 1e-9) * $::strap_pitch}]
}

proc place_sram {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "Placed %-36s %s at (%.2f, %.2f)" [$inst getName] $orient \
    [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}]]
}

# Find the SRAMs by master and name them by wrapper
set srams [dict create]
foreach inst [sram_instances] {
  if {![regexp {(u_[a-z]+[0-9]*)[/.]u_macro$} [$inst getName] -> wrapper]} {
    utl::error FLW 1 "SRAM [$inst getName] sits in no known wrapper"
  }
  dict set srams $wrapper $inst
}
puts "SRAMs found: [lsort [dict keys $srams]]"
if {[dict size $srams] != 8} {
  utl::error FLW 2 "Expected 8 SRAMs, found [dict size $srams]"
}

# Place the LUT column against the west edge of the north-west quarter
# LUT0 faces down and LUT1 up into one shared channel, and LUT2 faces down
# into its own channel. Both channels open east into the predistorter.
set lut0_y [strap_row [expr {$core_top - $halo - $sram_height}]]
set lut1_y [expr {$lut0_y - 3 * $strap_pitch}]
# LUT1 and LUT2 stand back to back two pitches apart, and the 17 um between
# them lies inside both halos.
set lut2_y [expr {$lut1_y - 2 * $strap_pitch}]
place_sram [dict get $srams u_lut0] $core_left $lut0_y R0
place_sram [dict get $srams u_lut1] $core_left $lut1_y MX
place_sram [dict get $srams u_lut2] $core_left $lut2_y R0
set lut_channel [expr {$lut0_y - $lut1_y - $sram_height}]
set lut2_channel [expr {$lut2_y - $notch_y}]
puts [format "LUT channels %.2f and %.2f um, column top %.2f um" \
  $lut_channel $lut2_channel [expr {$lut0_y + $sram_height}]]
if {$lut2_channel < $single_channel} {
  utl::error FLW 3 "The LUT column leaves LUT2 a channel of $lut2_channel um"
}

# Place the bulk-delay SRAM in the south-west corner facing up
place_sram [dict get $srams u_bulk] $core_left $core_bottom MX

# Place the capture array in the south-east corner
# The lower row is flipped, so both rows face one channel that opens west.
set capture_east [expr {$core_right - $sram_width}]
set capture_west [expr {$capture_east - $halo - $sram_width}]
set capture_upper [expr {$core_bottom + 3 * $strap_pitch}]
place_sram [dict get $srams u_obs0] $capture_west $capture_upper R0
place_sram [dict get $srams u_obs1] $capture_east $capture_upper R0
place_sram [dict get $srams u_pdin0] $capture_west $core_bottom MX
place_sram [dict get $srams u_pdin1] $capture_east $core_bottom MX

# Cut rows under the SRAMs
cut_rows -halo_width_x $halo -halo_width_y 1

# Keep a halo around every SRAM edge but its pin edge
# Pin edges keep the channels free for the flops that register SRAM data.
set core_box [list [to_dbu $core_left] [to_dbu $core_bottom] [to_dbu $core_right] [to_dbu $core_top]]
foreach inst [sram_instances] {
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  set margin [to_dbu $halo]
  set pin_margin [to_dbu 1.0]
  if {[$inst getOrient] eq "R0"} {
    set bottom $pin_margin
    set top $margin
  } else {
    set bottom $margin
    set top $pin_margin
  }
  set left [expr {max([lindex $core_box 0], $x0 - $margin)}]
  set right [expr {min([lindex $core_box 2], $x1 + $margin)}]
  set low [expr {max([lindex $core_box 1], $y0 - $bottom)}]
  set high [expr {min([lindex $core_box 3], $y1 + $top)}]
  odb::dbBlockage_create $block $left $low $right $high
}

# Keep the notch clear on every layer
set notch_box [list [to_dbu $notch_x] [to_dbu $notch_y] [to_dbu $width] [to_dbu $height]]
odb::dbBlockage_create $block {*}$notch_box
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT} && [$layer getName] ne "Cont"} {
    odb::dbObstruction_create $block $layer {*}$notch_box
  }
}

# Power grid
# Metal1 rails and Metal5 straps feed the cells and the SRAMs, and the
# TopMetal1 straps are the block's supply pins. TopMetal2 stays empty.
# Upright Metal4 stripes join the rails to the straps. A rail stack up to
# TopMetal1 would put a TopVia1 pad on Metal5 one pitch from a reserved track,
# 0.01 um from the chip's wire there, so TopVia1 stands only on the straps.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer Metal4 -width 1.0 -pitch 37.8 -offset 13.6
# Metal5 straps run between two rails, clear of the rails' via stacks
add_pdn_stripe -grid core_grid -layer Metal5 -width $strap_width -pitch $strap_pitch \
  -offset $strap_offset \
  -spacing [expr {$strap_pitch / 2.0 - $strap_width}]
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core_grid -layers {Metal1 Metal4}
add_pdn_connect -grid core_grid -layers {Metal4 Metal5}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}

# Join the SRAMs' Metal4 supply pins to the Metal5 straps above them
define_pdn_grid -macro -name sram_grid -cells $sram_name -voltage_domains CORE
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}

# Keep the straps to the core edges, across every SRAM supply pin
pdngen -skip_trim

# Reserve Metal5 tracks for the chip
set reserved [reserve_metal5_tracks]
add_midway_metal5_tracks $reserved
block_sram_metal4

# Check the grid reaches every supply pin
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# Pins
# Vertical edges take Metal3 and horizontal edges Metal4. Pins on the notch
# edges sit just inside the L, against the notch boundary.
set pin_length 1.0
set pin_width 0.24
proc bus_names {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
  }
  return $names
}

proc spread {names first last edge} {
  set count [llength $names]
  set step [expr {$count > 1 ? ($last - $first) / double($count - 1) : 0.0}]
  set index 0
  foreach name $names {
    set position [expr {$first + $index * $step}]
    place_edge_pin $name $edge $position
    incr index
  }
}

# Find the supply shapes on the pin layers
# The Metal4 stripes run up to the die and notch edges, where pins stand on
# Metal4 too. A pin within 0.5 um of a stripe left the router spacing markers
# and sign-off shorts, so each pin moves to the nearest clear track.
set pin_clearance [to_dbu 0.5]
set supply_shapes [dict create Metal3 {} Metal4 {}]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      if {[dict exists $supply_shapes $layer]} {
        dict lappend supply_shapes $layer [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
}
puts "Supply shapes on Metal4: [llength [dict get $supply_shapes Metal4]]"
set placed_pins [dict create Metal3 {} Metal4 {}]

proc pin_is_clear {layer x0 y0 x1 y1} {
  set gap $::pin_clearance
  foreach shape [dict get $::supply_shapes $layer] {
    lassign $shape sx0 sy0 sx1 sy1
    if {$x1 + $gap > $sx0 && $x0 - $gap < $sx1 && $y1 + $gap > $sy0 && $y0 - $gap < $sy1} {
      return 0
    }
  }
  set gap [to_dbu 0.4]
  foreach shape [dict get $::placed_pins $layer] {
    lassign $shape sx0 sy0 sx1 sy1
    if {$x1 + $gap > $sx0 && $x0 - $gap < $sx1 && $y1 + $gap > $sy0 && $y0 - $gap < $sy1} {
      return 0
    }
  }
  return 1
}

proc place_edge_pin {name edge position} {
  global width height notch_x notch_y pin_length pin_width track_pitch_x track_pitch_y
  set half [expr {$pin_length / 2.0}]
  set step [expr {$edge in {west notch_west} ? $track_pitch_y : $track_pitch_x}]
  set position [snap $position $step]
  for {set try 0} {$try < 20} {incr try} {
    set shift [expr {($try % 2 ? 1 : -1) * (($try + 1) / 2) * $step}]
    set box [edge_pin_box $edge [expr {$position + $shift}]]
    if {[pin_is_clear {*}$box]} {
      break
    }
  }
  if {$try == 20} {
    utl::error FLW 4 "No clear track for pin $name near $position um"
  }
  if {$shift != 0} {
    puts [format "Pin %s moved %.2f um clear of the supply shapes" $name $shift]
  }
  set position [expr {$position + $shift}]
  dict lappend ::placed_pins [lindex $box 0] [lrange $box 1 end]
  switch $edge {
    west {
      set location [list $half [snap $position $track_pitch_y]]
      set layer Metal3
      set size [list $pin_length $pin_width]
    }
    north {
      set location [list [snap $position $track_pitch_x] [expr {$height - $half}]]
      set layer Metal4
      set size [list $pin_width $pin_length]
    }
    south {
      set location [list [snap $position $track_pitch_x] $half]
      set layer Metal4
      set size [list $pin_width $pin_length]
    }
    notch_west {
      set location [list [expr {$notch_x - $half}] [snap $position $track_pitch_y]]
      set layer Metal3
      set size [list $pin_length $pin_width]
    }
    notch_south {
      set location [list [snap $position $track_pitch_x] [expr {$notch_y - $half}]]
      set layer Metal4
      set size [list $pin_width $pin_length]
    }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -placed_status
}

proc edge_pin_box {edge position} {
  global width height notch_x notch_y pin_length pin_width
  set half_width [expr {$pin_width / 2.0}]
  switch $edge {
    west {
      set box [list Metal3 0 [expr {$position - $half_width}] $pin_length [expr {$position + $half_width}]]
    }
    notch_west {
      set box [list Metal3 [expr {$notch_x - $pin_length}] [expr {$position - $half_width}] \
        $notch_x [expr {$position + $half_width}]]
    }
    north {
      set box [list Metal4 [expr {$position - $half_width}] [expr {$height - $pin_length}] \
        [expr {$position + $half_width}] $height]
    }
    south {
      set box [list Metal4 [expr {$position - $half_width}] 0 [expr {$position + $half_width}] $pin_length]
    }
    notch_south {
      set box [list Metal4 [expr {$position - $half_width}] [expr {$notch_y - $pin_length}] \
        [expr {$position + $half_width}] $notch_y]
    }
  }
  return [list [lindex $box 0] {*}[lmap value [lrange $box 1 end] {to_dbu $value}]]
}

# Receive bus on the west edge, above the bulk-delay SRAM
set rx_low [expr {$core_bottom + $sram_height + 3 * $halo}]
spread [bus_names {rx_valid rx_i[*] rx_q[*]}] $rx_low [expr {$notch_y - 2 * $halo}] west

# Interpolator buses on the north edge, east of the LUT column
set north_first [expr {$core_left + $sram_width + 2 * $halo}]
set north_last [expr {$notch_x - 2 * $halo}]
set north_middle [expr {($north_first + $north_last) / 2.0}]
spread [bus_names {itp_out_valid itp_out_i[*] itp_out_q[*]}] $north_first [expr {$north_middle - $halo / 2}] north
spread [bus_names {itp_in_valid itp_in_i[*] itp_in_q[*]}] [expr {$north_middle + $halo / 2}] $north_last north

# DAC bus low on the notch's west edge
set converter_span 200.0
spread [bus_names {dac_valid dac_i[*] dac_q[*]}] [expr {$notch_y + $halo}] \
  [expr {$notch_y + $halo + $converter_span}] notch_west

# Observation bus on the notch's south edge, near the inner corner
spread [bus_names {obs_valid obs_i[*] obs_q[*]}] [expr {$notch_x + $halo}] \
  [expr {$notch_x + $halo + $converter_span}] notch_south

# Clocks, resets, register port and scan on the south edge
# clk_core enters under the centroid of the L. The register port pins leave a
# gap around it where the two ranges meet.
set clock_x [snap [expr {0.42 * $width}] $track_pitch_x]
place_edge_pin clk_core south $clock_x
place_edge_pin rst_core_n south [expr {$clock_x + 4.8}]
set register_first 500.0
set register_last 750.0
place_edge_pin clk_reg south [expr {$register_first - 9.6}]
place_edge_pin rst_reg_n south [expr {$register_first - 4.8}]
set register_pins [bus_names {reg_req reg_we reg_ack reg_addr[*] reg_wdata[*] reg_rdata[*]}]
set free_slots {}
for {set position $register_first} {$position <= $register_last} {set position [expr {$position + $track_pitch_x}]} {
  if {$position < $clock_x - 7.0 || $position > $clock_x + 10.0} {
    lappend free_slots $position
  }
}
set register_slots {}
set slot_step [expr {([llength $free_slots] - 1) / double([llength $register_pins] - 1)}]
for {set i 0} {$i < [llength $register_pins]} {incr i} {
  lappend register_slots [lindex $free_slots [expr {round($i * $slot_step)}]]
}
foreach name $register_pins position $register_slots {
  place_edge_pin $name south $position
}
spread [bus_names {scan_mode scan_en scan_in[*] scan_out[*]}] \
  [expr {$core_left + $sram_width + $halo}] [expr {$register_first - 20.0}] south

# Clock routing rule
create_clock_rule

write_db $build_dir/floorplan.odb
