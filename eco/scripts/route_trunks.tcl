# Trunk nets rerouted on the released database

source $::env(PROJECT_ROOT)/flow/scripts/setup.tcl
source $::env(PROJECT_ROOT)/flow/scripts/kit_rules.tcl
source $::env(PROJECT_ROOT)/eco/scripts/trunk_nets.tcl

# Read the released design from its DEF
# The database holds the pin access of the last detailed route, and the router
# crashed on it once other routed nets were held (signal 11 in setAccessPoint).
# A session read from the DEF starts without it.
read_physical_views
read_def $::env(START_DIR)/final.def
set ::scan_enable_free 1
set ::clock_tree_built 1
read_constraints func
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Compare the named nets with the audit of the start design
set audited {}
set file [open $::env(START_AUDIT)]
set listing 0
while {[gets $file line] >= 0} {
  if {[regexp {^Clock trunk segments off Metal4 and Metal5: \d+} $line]} {
    set listing 1
  } elseif {$listing && [regexp {^  (\S+) on } $line -> name]} {
    lappend audited $name
  } elseif {$listing} {
    break
  }
}
close $file
set audited [lsort -unique $audited]
if {$audited ne [lsort $trunk_eco_nets]} {
  utl::error FLW 77 "The audit of the start design names the trunk nets {$audited}, the ECO names {$trunk_eco_nets}"
}

# Find the nets to reroute
set eco_nets {}
foreach name [concat $trunk_eco_nets $trunk_eco_neighbours] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    utl::error FLW 70 "Trunk net $name is missing or unrouted in the start design"
  }
  lappend eco_nets $net
}

# Hold every other net as special wiring
# The router leaves special nets alone, and keeps its spacing to their shapes,
# so every held wire keeps its place exactly while the trunks route around it.
set held 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $trunk_eco_nets || [$net getName] in $trunk_eco_neighbours} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape [wire_shapes $wire] {
      set rest [lassign $shape kind object]
      if {$kind eq "via"} {
        odb::dbSBox_create $swire $object {*}[lrange $rest 0 1] NONE
      } else {
        odb::dbSBox_create $swire $object {*}$rest NONE
      }
      incr held_shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "Held nets: $held with $held_shapes shapes"

# Unroute the trunk nets and the named neighbours
foreach net $eco_nets {
  odb::dbWire_destroy [$net getWire]
}

# Close Metal2 and Metal3 outside windows around the trunk pins
# Outside the windows a trunk can only run on Metal4 and Metal5, so it climbs
# beside each pin.
set window [expr {round($::env(TRUNK_WINDOW_UM) * $dbu)}]
set band [expr {round(0.84 * $dbu)}]
set die [$block getDieArea]
set band_windows [dict create]
set window_count 0
foreach net $eco_nets {
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set x0 [expr {[$box xMin] - $window}]
    set x1 [expr {[$box xMax] + $window}]
    for {set row [expr {([$box yMin] - $window) / $band}]} {$row <= ([$box yMax] + $window - 1) / $band} {incr row} {
      dict lappend band_windows $row [list $x0 $x1]
    }
    incr window_count
  }
}
set closing 0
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
        odb::dbObstruction_create $block [$tech findLayer $layer_name] $x $y0 $x0 $y1
        incr closing
      }
    }
    set x [expr {max($x, $x1)}]
  }
}
puts "Pin windows: $window_count, obstructions: $closing"

# Route the trunk nets
set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-Metal5
global_route -verbose -allow_congestion
detailed_route -output_drc $build_dir/reports/trunk_eco_drc.rpt -droute_end_iter 16 -verbose 1
if {[file size $build_dir/reports/trunk_eco_drc.rpt] > 0} {
  utl::error FLW 78 "The router left markers on the trunk nets ($build_dir/reports/trunk_eco_drc.rpt)"
}

# Keep the new trunk wiring for the splice
set file [open $build_dir/trunk_wires.txt w]
foreach net $eco_nets {
  puts $file [list [$net getName] [encode_wire [$net getWire]]]
}
close $file
write_db $build_dir/trunk_route.odb
