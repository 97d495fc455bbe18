# Nets of the register port ECO routed on the edited database

source $::env(PROJECT_ROOT)/flow/scripts/setup.tcl
source $::env(PROJECT_ROOT)/flow/scripts/kit_rules.tcl
source $::env(PROJECT_ROOT)/eco/scripts/trunk_nets.tcl

# Read the edited design from its DEF, without stored pin access
read_physical_views
read_def $build_dir/regport_edit.def
set ::scan_enable_free 1
set ::clock_tree_built 1
read_constraints func
set block [ord::get_db_block]

# Find the nets to route
set file [open $build_dir/regport_nets.txt]
set eco_names [split [string trim [read $file]] "\n"]
close $file
set eco_nets {}
foreach name $eco_names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 90 "ECO net $name is missing from the edited design"
  }
  lappend eco_nets $net
}

# Hold every other net as special wiring, shape by shape
set held 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $eco_names} {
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

# Unroute the ECO nets
foreach net $eco_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Route them below TopMetal1, which the ECO leaves as released
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
global_route -verbose -allow_congestion
detailed_route -output_drc $build_dir/reports/regport_drc.rpt -droute_end_iter 16 -verbose 1
# Name the ECO's nets in the markers, for the next attempt to avoid
if {[file size $build_dir/reports/regport_drc.rpt] > 0} {
  set marked {}
  foreach {all name} [regexp -all -inline {net:(\S+)} [exec cat $build_dir/reports/regport_drc.rpt]] {
    if {$name in $eco_names} {
      lappend marked $name
    }
  }
  set file [open $build_dir/regport_markers.txt a]
  puts $file [join [lsort -unique $marked] "\n"]
  close $file
  utl::error FLW 91 "The router left markers on the ECO nets [lsort -unique $marked] ($build_dir/reports/regport_drc.rpt)"
}

# Keep the new wiring for the splice
set file [open $build_dir/regport_wires.txt w]
foreach net $eco_nets {
  if {[$net getWire] eq "NULL"} {
    utl::error FLW 92 "ECO net [$net getName] is unrouted"
  }
  puts $file [list [$net getName] [encode_wire [$net getWire]]]
}
close $file
