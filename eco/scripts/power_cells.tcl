# Cell list of one stage database, for the power breakdown by origin
# Writes one line per instance: name, master, x and y of its origin in um.

read_db $::env(POWER_CELLS_DB)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set file [open $::env(POWER_CELLS_OUT) w]
foreach inst [$block getInsts] {
  lassign [$inst getOrigin] x y
  puts $file [join [list [$inst getName] [[$inst getMaster] getName] [expr {double($x) / $unit}] [expr {double($y) / $unit}]] \t]
}
close $file
puts "Cells of $::env(POWER_CELLS_DB): [llength [$block getInsts]]"
