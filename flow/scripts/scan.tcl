# Netlist import and scan replacement

source $::env(PROJECT_ROOT)/flow/scripts/setup.tcl
source $::env(PROJECT_ROOT)/flow/scripts/kit_rules.tcl

read_physical_views
read_verilog $::env(SYNTH_NETLIST)
link_design mljet_dpd
read_constraints func

# Count synthesized cells
puts "Synthesized netlist"
report_unit_cells synth

# Give every tied pin its own tie cell
# Flops without a reset in the RTL have their reset pin tied high, and one tie
# cell for hundreds of pins breaks slew. This runs before buffer removal,
# which would otherwise join the tie nets.
foreach {tie_cell tie_port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  set tie_lib [get_name [get_property [lindex [get_lib_cells */$tie_cell] 0] library]]
  repair_tie_fanout $tie_lib/$tie_cell/$tie_port
}

# Remove the buffers that ABC leaves between its logic levels
remove_buffers
puts "After buffer removal"
report_unit_cells unbuffered

# Replace plain flops by scan flops
# This runs ahead of the power grid, because scan_replace crashes on IHP once
# the grid is built.
set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace
puts "After scan replacement"
report_unit_cells scan

# Check every flop for its scan twin
set plain_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_df} $master]} {
    incr plain_flops
  }
}
puts "Flops left without scan: $plain_flops"

write_db $build_dir/scan.odb
