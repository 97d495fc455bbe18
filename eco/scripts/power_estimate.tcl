# Workload power of a database with placement-estimated wires, at the
# typical corner
#
# For comparing the power ECO's attempts before any of them is routed: the
# start database and each edited one are estimated alike, every net with the
# flow's placement wire model, and with the pin activity and port
# constraints of a sign-off power run on the start database. Only the
# difference between two estimates is meant: the absolute figure lies above
# the sign-off command's, which reads extracted wires.
#
# EST_DB: database; EST_SIGNOFF: the output folder of a sign-off power run
# on the start database (its activity script and port constraints); EST_OUT:
# a file for one line 'power_mw VALUE'.

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_name RM_IHPSG13_1P_256x32_c2_bm_bist
set project_root $::env(PROJECT_ROOT)
set_thread_count $::env(FLOW_THREADS)

define_corners typ
read_liberty -corner typ $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty -corner typ $sram_dir/lib/${sram_name}_typ_1p20V_25C.lib
read_db $::env(EST_DB)

source $platform_dir/setRC.tcl
source $project_root/flow/scripts/wire_rc.tcl
foreach line [split [exec cat $platform_dir/setRC.tcl] "\n"] {
  if {[regexp {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $line -> resistance capacitance]} {
    set_wire_rc -signal -resistance [expr {$resistance * $::wire_signal_scale}] \
      -capacitance [expr {$capacitance * $::wire_signal_scale}]
  }
}
estimate_parasitics -placement

set folder $::env(EST_SIGNOFF)
foreach name {power/ports.sdc activity/activity.tcl} {
  if {![file exists $folder/$name]} {
    utl::error FLW 140 "$folder has no $name"
  }
}
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $folder/power/ports.sdc
namespace eval ::so {}
source $folder/activity/activity.tcl

set total 0.0
set count 0
foreach inst [sta::network_leaf_instances] {
  set figures [sta::instance_power $inst [sta::cmd_scene]]
  set total [expr {$total + [lindex $figures 0] + [lindex $figures 1] + [lindex $figures 2]}]
  incr count
}
set file [open $::env(EST_OUT) w]
puts $file [format "power_mw %.4f" [expr {$total * 1e3}]]
close $file
puts [format "Estimated power of %s: %.4f mW over %d cells" $::env(EST_DB) [expr {$total * 1e3}] $count]
