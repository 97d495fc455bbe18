# Supply feed points for the drop analysis

# Print the [power] sources of the sign-off configuration from the floorplan:
# the south end of every TopMetal1 strap, and the north end of every strap that
# reaches the north edge of the north-west quarter. Points sit 1 um inside the
# strap's end so that they lie on the wire.
set database [expr {[info exists ::env(POWER_DB)] ? $::env(POWER_DB) : "build/flow/floorplan.odb"}]
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]

foreach name {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      if {[[$box getTechLayer] getName] ne "TopMetal1"} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set bottom [expr {[$box yMin] / double($dbu)}]
      set top [expr {[$box yMax] / double($dbu)}]
      lappend points [format {["TopMetal1", %.2f, %.2f]} $x [expr {$bottom + 1.0}]]
      # Feed the north end only where the strap reaches the die's north edge
      if {$die_top - $top < 20.0} {
        lappend points [format {["TopMetal1", %.2f, %.2f]} $x [expr {$top - 1.0}]]
      }
    }
  }
  if {[llength $points] == 0} {
    puts stderr "power_sources: no TopMetal1 strap on $name"
    exit 1
  }
  puts "sources.$name = \[[join $points {, }]\]"
}
