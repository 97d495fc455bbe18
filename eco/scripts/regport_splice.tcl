# ECO wiring spliced into the edited database

source $::env(PROJECT_ROOT)/flow/scripts/setup.tcl
source $::env(PROJECT_ROOT)/flow/scripts/kit_rules.tcl
source $::env(PROJECT_ROOT)/eco/scripts/trunk_nets.tcl

read_db $build_dir/regport_edit.odb
set block [ord::get_db_block]
set final_dir $build_dir/final
file mkdir $final_dir

# Replace the wires of the ECO nets, and of no other net
set file [open $build_dir/regport_nets.txt]
set eco_names [split [string trim [read $file]] "\n"]
close $file
set file [open $build_dir/regport_wires.txt]
set spliced 0
while {[gets $file line] >= 0} {
  lassign $line name steps
  if {$name ni $eco_names} {
    utl::error FLW 93 "The new wiring holds $name, which the ECO does not name"
  }
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lassign [wire_figures [decode_wire $net $steps]] lengths
  puts "Routed $name: [llength $steps] path steps, [dict map {layer length} $lengths {format %.1f $length}] um"
  incr spliced
}
close $file
if {$spliced != [llength $eco_names]} {
  utl::error FLW 94 "Spliced $spliced of [llength $eco_names] ECO nets"
}

write_db $final_dir/final.odb
write_def $final_dir/final.def
write_verilog $final_dir/final.v
