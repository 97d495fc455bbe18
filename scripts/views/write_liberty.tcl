# Timing model of the functional mode at one corner

set project_root $::env(PROJECT_ROOT)
set build_dir $::env(BUILD_DIR)
set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_name RM_IHPSG13_1P_256x32_c2_bm_bist
set final_db $build_dir/final/final.odb
set model_file $views_dir/mljet_dpd_$corner.lib
set start [clock seconds]

proc fail {message} {
  puts "FAIL: liberty $::corner: $message"
  exit 1
}

# Pick the corner's views
# Each corner runs in a session of its own. With several corners loaded,
# write_timing_model gave the fast model the slow clock-to-output.
set libraries [dict create \
  slow [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_dir/lib/${sram_name}_slow_1p08V_125C.lib] \
  typ [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib $sram_dir/lib/${sram_name}_typ_1p20V_25C.lib] \
  fast [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_dir/lib/${sram_name}_fast_1p32V_m55C.lib]]
set spef_files [dict create \
  slow $build_dir/final/final_slow.spef \
  typ $build_dir/final/final.spef \
  fast $build_dir/final/final_fast.spef]
if {![dict exists $libraries $corner]} {
  fail "unknown corner, expected one of [dict keys $libraries]"
}
set spef_file [dict get $spef_files $corner]
foreach input [list {*}[dict get $libraries $corner] $final_db $spef_file] {
  if {![file isfile $input]} {
    fail "missing $input"
  }
}

# Read the corner's libraries and the final database
foreach library [dict get $libraries $corner] {
  read_liberty $library
}
read_db $final_db
set ::clock_tree_built 1

# Measure the input slews under func.sdc's drivers
# This pass runs in a session of its own and prints one line a port.
if {[info exists ::env(VIEWS_SLEW_PASS)]} {
  read_spef $spef_file
  read_sdc $project_root/flow/sdc/func.sdc
  foreach port [all_inputs] {
    set slews {}
    foreach property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
      lappend slews [get_property $port $property]
    }
    puts "SLEW [get_full_name $port] $slews"
  }
  exit 0
}
if {[catch {exec env VIEWS_SLEW_PASS=1 openroad -no_init -no_splash -exit \
    -threads [thread_count] [info script] 2>@1} output]} {
  fail "the slew pass failed: $output"
}
set slews [dict create]
foreach {line port rise_max fall_max rise_min fall_min} [regexp -all -inline -line \
    {^SLEW (\S+) (\S+) (\S+) (\S+) (\S+)$} $output] {
  dict set slews $port [list $rise_max $fall_max $rise_min $fall_min]
}
if {[dict size $slews] != [llength [all_inputs]]} {
  fail "the slew pass gave [dict size $slews] of [llength [all_inputs]] input slews"
}

# Read the functional constraints without the input drivers
# write_timing_model keeps set_driving_cell, and the buffer on every input,
# the clock ports included, would go into every arc a second time, since the
# chip times its own driver against the model's pin capacitance. OpenSTA
# cannot unset a driving cell, so the command is skipped while func.sdc is
# read, and each input gets the slew that the driver gave it instead. The
# model's arcs are scalars in the input slew, and the clock ports' slew alone
# moved every arc by about 40 ps at typ.
rename ::set_driving_cell ::sdc_set_driving_cell
proc ::set_driving_cell {args} {
  incr ::skipped_drivers
}
set ::skipped_drivers 0
read_sdc $project_root/flow/sdc/func.sdc
rename ::set_driving_cell {}
rename ::sdc_set_driving_cell ::set_driving_cell
if {$::skipped_drivers == 0} {
  fail "func.sdc set no driving cell to skip"
}
puts "Skipped $::skipped_drivers set_driving_cell commands of func.sdc"
dict for {port values} $slews {
  lassign $values rise_max fall_max rise_min fall_min
  set object [get_ports $port]
  set_input_transition -rise -max $rise_max $object
  set_input_transition -fall -max $fall_max $object
  set_input_transition -rise -min $rise_min $object
  set_input_transition -fall -min $fall_min $object
}
foreach clock {clk_core clk_reg} {
  lassign [dict get $slews $clock] rise_max fall_max
  puts [format "Input slew of %s: %.3f ns rise, %.3f ns fall" $clock $rise_max $fall_max]
  if {![get_property [get_clocks $clock] is_propagated]} {
    fail "$clock is not propagated"
  }
}

# Read the parasitics after the last load
# write_timing_model sets the output loads aside and builds each
# clock-to-output table around the pin's own load, but with parasitics
# annotated OpenSTA keeps a net's delays from the load it first timed. With
# func.sdc's 10 fF still in the arrivals, every table stood 10 fF times the
# driver's slope (13 ps at slow) too high. The loads are therefore cleared
# before the SPEF is read.
set_load 0.0 [all_outputs]
read_spef $spef_file

# Write the model
# The raw model goes to a file of its own, so that a stop half way leaves no
# model that looks finished.
file mkdir $views_dir
set raw_file $model_file.raw
file delete $model_file $raw_file
write_timing_model -library_name mljet_dpd_$corner -cell_name mljet_dpd $raw_file
if {![file isfile $raw_file] || [file size $raw_file] == 0} {
  fail "write_timing_model wrote nothing to $raw_file"
}

# Turn the supply ports into supply pins
# write_timing_model lists VDD and VSS as signal inputs, which the chip's
# netlist without supply pins would leave open.
set stream [open $raw_file]
set text [read $stream]
close $stream
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
  fail "no nominal voltage in $raw_file"
}
foreach {supply type} {VDD primary_power VSS primary_ground} {
  set pattern "pin\\(\"$supply\"\\) \\{\\s*direction : input;\\s*capacitance : \\S+;\\s*\\}"
  set replacement "pg_pin(\"$supply\") {\n      voltage_name : $supply;\n      pg_type : $type;\n    }"
  if {[regsub $pattern $text $replacement text] != 1} {
    fail "no supply port $supply in $raw_file"
  }
}
regsub {(nom_voltage\s*:\s*[0-9.]+;\n)} $text "\\1  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n" text
set stream [open $model_file w]
puts -nonewline $stream $text
close $stream
file delete $raw_file
puts [format "Wrote %s in %d s" $model_file [expr {[clock seconds] - $start}]]
