# Trunk nets routed alone

source $::env(PROJECT_ROOT)/flow/scripts/setup.tcl
source $::env(PROJECT_ROOT)/flow/scripts/kit_rules.tcl

# Start from the global routes in a session of its own
# The router takes the guides of the global route held in the session, not
# the ones in the database, and keeps the nets that it read in its first call
# for later calls in the session. This pass edits the guides and holds most
# nets, so it runs alone between two saved databases.
load_stage route_global
set ::scan_enable_free 1
set ::clock_tree_built 1
read_constraints func
set_parasitics_model
set_dont_use $dont_use_cells
apply_padding
set block [ord::get_db_block]
set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.45
set_global_routing_layer_adjustment TopMetal1 0.15

# Route the trunk nets alone first
# The detailed router took 10 to 30 um hops on Metal2 and Metal3 between trunk
# pins in nearby global-routing cells, off its Metal4 and Metal5 guides, since
# two vias cost it less than a climb to the trunk layers. Here every other
# net is held as special, so the router leaves it alone, and Metal2 and Metal3
# are closed outside windows of 1.5 um around the trunk pins, so a trunk climbs
# to Metal4 beside each pin. The held nets lose their guides for this pass, since
# the router reads the guides of special nets too (DRT-0218). The second pass
# routes the rest around the trunks.
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set trunk_list [clock_trunk_nets]
set trunk_names [dict create]
foreach net $trunk_list {
  dict set trunk_names [$net getName] 1
}
write_guides $build_dir/route_guides.txt
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $trunk_names [$net getName]]} {
    continue
  }
  $net setSpecial
  $net clearGuides
  lappend held_nets $net
}
puts "Trunk pass: [llength $trunk_list] trunk nets, [llength $held_nets] nets held"

# Close Metal2 and Metal3 outside windows around the trunk pins
# The block is cut into bands of two Metal3 pitches, and each band is closed
# apart from the pin windows that reach into it.
set window [expr {round(1.5 * $dbu)}]
set windows {}
foreach net $trunk_list {
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend windows [list [expr {[$box xMin] - $window}] [expr {[$box yMin] - $window}] \
      [expr {[$box xMax] + $window}] [expr {[$box yMax] + $window}]]
  }
}
set die [$block getDieArea]
set band [expr {round(0.84 * $dbu)}]
set band_windows [dict create]
foreach box $windows {
  lassign $box x0 y0 x1 y1
  for {set row [expr {$y0 / $band}]} {$row <= ($y1 - 1) / $band} {incr row} {
    dict lappend band_windows $row [list $x0 $x1]
  }
}
set closing {}
for {set row 0} {$row * $band < [$die yMax]} {incr row} {
  set y0 [expr {$row * $band}]
  set y1 [expr {min(($row + 1) * $band, [$die yMax])}]
  set open {}
  if {[dict exists $band_windows $row]} {
    set open [lsort -integer -index 0 [dict get $band_windows $row]]
  }
  set x [$die xMin]
  foreach interval [concat $open [list [list [$die xMax] [$die xMax]]]] {
    lassign $interval x0 x1
    if {$x0 > $x} {
      foreach layer_name {Metal2 Metal3} {
        lappend closing [odb::dbObstruction_create $block [$tech findLayer $layer_name] $x $y0 $x0 $y1]
      }
    }
    set x [expr {max($x, $x1)}]
  }
}
puts "Trunk pass: [llength $windows] pin windows, [llength $closing] obstructions"
detailed_route -output_drc $build_dir/reports/trunk_drc.rpt -droute_end_iter 8 -verbose 1

# Open the lower layers and release the held nets
foreach obstruction $closing {
  odb::dbObstruction_destroy $obstruction
}
foreach net $held_nets {
  $net clearSpecial
}
foreach net [$block getNets] {
  $net clearGuides
}
read_guides $build_dir/route_guides.txt

write_db $build_dir/route_trunks.odb
