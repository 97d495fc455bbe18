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

write_db $::env(BUILD_DIR)/damaged.odb
