# Damaged database for the converter pin check

read_db $::env(CONVERTER_DB)
set block [ord::get_db_block]
set out_dir $::env(DAMAGE_DIR)
file mkdir $out_dir

# Move one DAC pin six tracks up the notch's west edge
# The pin stays between its neighbours, so only its position changes.
set name {dac_i[7]}
set bterm [$block findBTerm $name]
if {$bterm eq "NULL"} {
  utl::error CHK 3 "no pin $name"
}
set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
set dbu [$block getDbUnitsPerMicron]
set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
set moved_y [expr {$y + 6 * 0.42}]
puts [format "Moving %s from (%.3f, %.3f) to (%.3f, %.3f)" $name $x $y $x $moved_y]
place_pin -pin_name $name -layer [[$box getTechLayer] getName] -location [list $x $moved_y] \
  -pin_size [list [expr {[$box getDX] / double($dbu)}] [expr {[$box getDY] / double($dbu)}]] -placed_status

write_db $out_dir/damaged.odb
