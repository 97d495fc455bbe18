# Nets of the canceller ECO routed on the edited database

# Keep the ECO's wires out of the clock trunks' double spacing
# The register port ECO's route stage holds every other net as special
# wiring, so the router sees only the single spacing of the trunks on Metal4
# and Metal5, and the manufacturability audit found ECO wires inside their
# double spacing. Just before that stage routes, an obstruction one spacing
# wider than each trunk wire goes on its layer. The obstructions stay in the
# route's own copy of the design, and the splice takes only the ECO's wires.
proc trunk_keep_out {} {
  set block [ord::get_db_block]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![trunk_net $net]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [$box getTechLayer]
        if {[$layer getName] ni {Metal4 Metal5}} {
          continue
        }
        set spacing [$layer getSpacing]
        odb::dbObstruction_create $block $layer [expr {[$box xMin] - $spacing}] [expr {[$box yMin] - $spacing}] \
          [expr {[$box xMax] + $spacing}] [expr {[$box yMax] + $spacing}]
        incr count
      }
    }
  }
  puts "Trunk keep-out: $count obstructions on Metal4 and Metal5"
  if {!$count} {
    utl::error FLW 152 "No clock trunk wire found for the keep-out"
  }
}

# A trunk net drives a buffer, an inverter or a clock gate whose output drives
# further pins, as the audit counts it
proc trunk_net {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_(buf|inv|lgcp|slgcp)_} [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      set output_net [$output getNet]
      if {[$output isOutputSignal] && $output_net ne "NULL"
          && [$output_net getITermCount] + [$output_net getBTermCount] > 1} {
        return 1
      }
    }
  }
  return 0
}

rename set_routing_layers frozen_set_routing_layers
proc set_routing_layers {args} {
  trunk_keep_out
  frozen_set_routing_layers {*}$args
}

source $::env(PROJECT_ROOT)/eco/scripts/regport_route.tcl
