# Damaged floorplan for the floorplan check

read_db $::env(BUILD_DIR)/placed.odb
set block [ord::get_db_block]

# Turn one LUT SRAM away from its channel
foreach inst [$block getInsts] {
  if {[string match */u_lut1/u_macro [$inst getName]]} {
    puts "Flipping [$inst getName]"
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
}

# Move the first receive pin to the north edge
set bterm [$block findBTerm {rx_i[0]}]
set die [$block getDieArea]
set location [list 100.08 [expr {[$die yMax] / 1000.0 - 0.5}]]
puts "Moving rx_i\[0\] to $location"
place_pin -pin_name {rx_i[0]} -layer Metal4 -location $location -pin_size {0.24 1.0}

# Move one observation pin onto a Metal4 stripe beside the notch
set bterm [$block findBTerm {obs_i[3]}]
set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2000.0}]
set stripe_x ""
foreach swire [[$block findNet VDD] getSWires] {
  foreach wire [$swire getWires] {
    if {![$wire isVia] && [[$wire getTechLayer] getName] eq "Metal4" && [$wire xMin] > [$pin_box xMin]
        && [$wire yMax] >= [$pin_box yMin]} {
      if {$stripe_x eq "" || [$wire xMin] < $stripe_x} {
        set stripe_x [$wire xMin]
      }
    }
  }
}
set location [list [expr {($stripe_x + 500) / 1000.0}] $pin_y]
puts "Moving obs_i\[3\] onto the stripe at $location"
place_pin -pin_name {obs_i[3]} -layer Metal4 -location $location -pin_size {0.24 1.0}

# Put a TopVia1 stack one pitch above a reserved Metal5 track
# Its 0.62 um Metal5 pad then stands 0.01 um from the chip's wire there.
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set reserved_y {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "Metal5" && [$box getDY] < $dbu} {
    lappend reserved_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
set via_y [expr {[lindex [lsort -integer $reserved_y] 20] + round(0.42 * $dbu)}]
set vdd [$block findNet VDD]
set swire [lindex [$vdd getSWires] 0]
set top_via [$tech findVia TopVia1EWNS]
set core [$block getCoreArea]
set via_x [expr {[$core xMin] + round(100.0 * $dbu)}]
puts "Adding TopVia1 at ([expr {$via_x / double($dbu)}], [expr {$via_y / double($dbu)}])"
odb::dbSBox_create $swire $top_via $via_x $via_y STRIPE

write_db $::env(BUILD_DIR)/damaged.odb
