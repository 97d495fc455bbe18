# Netlists of the final database

set source_dir $::env(VIEWS_SOURCE)
set views_dir $::env(VIEWS_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set final_db $source_dir/final.odb
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
set start [clock seconds]

proc fail {message} {
  puts "FAIL: netlist: $message"
  exit 1
}

if {![file isfile $final_db]} {
  fail "missing $final_db"
}
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_db $final_db
file mkdir $views_dir

# Write the logic netlist without the fill cells
# Fill cells carry no signal pin, so they only lengthen the netlist that the
# chip simulates and times. The netlist with supply pins keeps them, since it
# must match the layout.
set logic_netlist $views_dir/mljet_dpd.v
set power_netlist $views_dir/mljet_dpd_pwr.v
file delete $logic_netlist $power_netlist
write_verilog -remove_cells $fill_cells $logic_netlist.new
write_verilog -include_pwr_gnd $power_netlist.new

# Count the instances of each netlist against the database
# The netlists keep their temporary names until the counts agree.
set instance_count [llength [[ord::get_db_block] getInsts]]
set fill_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    incr fill_count
  }
}
proc count_instances {path} {
  set stream [open $path]
  set count 0
  set supply 0
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\(} $line]} {
      incr count
    }
    incr supply [regexp -all {\.\\?(VDD|VSS|VDDARRAY)!?\s*\(} $line]
  }
  close $stream
  return [list $count $supply]
}
lassign [count_instances $logic_netlist.new] logic_count logic_supply
lassign [count_instances $power_netlist.new] power_count power_supply
puts "Database: $instance_count instances, $fill_count of them fill"
puts "mljet_dpd.v: $logic_count instances, $logic_supply supply connections"
puts "mljet_dpd_pwr.v: $power_count instances, $power_supply supply connections"
if {$logic_count != $instance_count - $fill_count} {
  fail "mljet_dpd.v holds $logic_count instances, expected [expr {$instance_count - $fill_count}]"
}
if {$power_count != $instance_count} {
  fail "mljet_dpd_pwr.v holds $power_count instances, expected $instance_count"
}
if {$logic_supply != 0} {
  fail "mljet_dpd.v connects supply pins"
}
if {$power_supply < $instance_count} {
  fail "mljet_dpd_pwr.v connects $power_supply supply pins for $instance_count instances"
}
file rename $logic_netlist.new $logic_netlist
file rename $power_netlist.new $power_netlist
puts [format "Wrote the netlists in %d s" [expr {[clock seconds] - $start}]]
