# Timing model of one mode at one corner

set project_root $::env(PROJECT_ROOT)
set source_dir $::env(VIEWS_SOURCE)
set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_name RM_IHPSG13_1P_256x32_c2_bm_bist
set final_db $source_dir/final.odb
set sdc_file $project_root/flow/sdc/$mode.sdc
set start [clock seconds]

proc fail {message} {
  puts "FAIL: liberty $::mode $::corner: $message"
  exit 1
}

# Name the model
# The functional models keep the names of release 1.0, and each test mode
# puts its name in front of the corner.
if {$mode ni {func shift capture}} {
  fail "unknown mode, expected func, shift or capture"
}
set model_name [expr {$mode eq "func" ? "mljet_dpd_$corner" : "mljet_dpd_${mode}_$corner"}]
set model_file $views_dir/$model_name.lib

# Pick the corner's views
# Each corner runs in a session of its own. With several corners loaded,
# write_timing_model gave the fast model the slow clock-to-output.
set libraries [dict create \
  slow [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_dir/lib/${sram_name}_slow_1p08V_125C.lib] \
  typ [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib $sram_dir/lib/${sram_name}_typ_1p20V_25C.lib] \
  fast [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_dir/lib/${sram_name}_fast_1p32V_m55C.lib]]
set spef_files [dict create \
  slow $source_dir/final_slow.spef \
  typ $source_dir/final.spef \
  fast $source_dir/final_fast.spef]
if {![dict exists $libraries $corner]} {
  fail "unknown corner, expected one of [dict keys $libraries]"
}
set spef_file [dict get $spef_files $corner]
foreach input [list {*}[dict get $libraries $corner] $final_db $spef_file $sdc_file] {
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

# Time the input port nets as the block and as the chip sees them
# This pass runs in a session of its own, with the mode's drivers on the
# extracted nets, and prints every wire arc from an input port twice: as
# the block times it, and with the net lumped into the pin capacitance that
# the model will carry, which is all the chip's own driver will see.
if {[info exists ::env(VIEWS_PORT_PASS)]} {
  read_spef $spef_file
  read_sdc $sdc_file
  unset_timing_derate
  set scene [sta::cmd_scene]
  proc port_wires {port} {
    set wires {}
    set edges [[lindex [[sta::get_port_pin $port] vertices] 0] out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] ne "wire"} continue
      set load [$edge to_pin]
      set delays [dict create]
      foreach arc [$edge timing_arcs] {
        set rf [$arc to_edge_name]
        set values [$edge arc_delays $arc]
        dict set delays $rf [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
          [get_property $load slew_min_$rf] [get_property $load slew_max_$rf]]
      }
      lappend wires $load $delays
    }
    $edges finish
    return $wires
  }
  sta::find_delays
  set block_wires [dict create]
  foreach port [all_inputs] {
    dict set block_wires [get_full_name $port] [port_wires $port]
  }

  # Lump every input port net into its capacitance
  foreach port [all_inputs] {
    set net [[[sta::get_port_pin $port] term] net]
    if {$net eq "NULL"} continue
    set capacitance [sta::capacitance_sta_ui [$net capacitance $scene max]]
    sta::set_pi_model $port $capacitance 0 0
    foreach {load delays} [port_wires $port] {
      sta::set_elmore $port $load 0
    }
  }
  sta::delays_invalid
  sta::find_delays
  foreach port [all_inputs] {
    set name [get_full_name $port]
    set lumped_wires [port_wires $port]
    foreach {load delays} [dict get $block_wires $name] {
      set lumped [dict get $lumped_wires $load]
      foreach rf {rise fall} {
        lassign [dict get $delays $rf] block_min block_max slew_min slew_max
        lassign [dict get $lumped $rf] lumped_min lumped_max
        puts [format "WIRE %s %s %s %.6f %.6f %.6f %.6f %.6f %.6f" $name [get_full_name $load] $rf \
          [expr {$block_min * 1e9}] [expr {$block_max * 1e9}] [expr {$lumped_min * 1e9}] \
          [expr {$lumped_max * 1e9}] $slew_min $slew_max]
      }
    }
  }
  exit 0
}
if {[catch {exec env VIEWS_PORT_PASS=1 openroad -no_init -no_splash -exit \
    -threads [thread_count] [info script] 2>@1} output]} {
  fail "the port net pass failed: $output"
}
set wires [dict create]
foreach {line port load rf block_min block_max lumped_min lumped_max slew_min slew_max} [regexp -all -inline -line \
    {^WIRE (\S+) (\S+) (rise|fall) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$} $output] {
  dict set wires $port $load $rf [list $block_min $block_max $lumped_min $lumped_max $slew_min $slew_max]
}
if {[dict size $wires] == 0} {
  fail "the port net pass gave no wire of an input port"
}

# Read the mode's constraints without the input drivers
# write_timing_model keeps set_driving_cell, and the buffer on every input,
# the clock ports included, would go into every arc a second time, since the
# chip times its own driver against the model's pin capacitance. OpenSTA
# cannot unset a driving cell, so the command is skipped while the mode's
# constraints are read.
rename ::set_driving_cell ::sdc_set_driving_cell
proc ::set_driving_cell {args} {
  incr ::skipped_drivers
}
set ::skipped_drivers 0
read_sdc $sdc_file
rename ::set_driving_cell {}
rename ::sdc_set_driving_cell ::set_driving_cell
if {$::skipped_drivers == 0} {
  fail "$mode.sdc set no driving cell to skip"
}
puts "Skipped $::skipped_drivers set_driving_cell commands of $mode.sdc"
foreach clock {clk_core clk_reg} {
  if {![get_property [get_clocks $clock] is_propagated]} {
    fail "$clock is not propagated"
  }
}

# Read the parasitics after the last load
# write_timing_model sets the output loads aside and builds each
# clock-to-output table around the pin's own load, but with parasitics
# annotated OpenSTA keeps a net's delays from the load it first timed. With
# the SDC's 10 fF still in the arrivals, every table stood 10 fF times the
# driver's slope (13 ps at slow) too high. The loads are therefore cleared
# before the SPEF is read.
set_load 0.0 [all_outputs]
read_spef $spef_file

# Start every arc at the input port net's loads
# Each wire from an input port gets the block's own delay under the driver,
# less the delay that the chip's driver takes to charge the model's pin, and
# each load gets the block's slew. An input transition at the port instead
# timed the extracted net from an ideal edge, which the chip's driver had
# already charged, and made every clk_core arc 11 to 12 ps late, so the
# clock-to-output tables were optimistic for hold.
set annotated 0
foreach port [all_inputs] {
  set name [get_full_name $port]
  set edges [[lindex [[sta::get_port_pin $port] vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] ne "wire"} continue
    set load [$edge to_pin]
    set load_name [get_full_name $load]
    if {![dict exists $wires $name $load_name]} {
      fail "the port net pass gave no wire from $name to $load_name"
    }
    foreach rf {rise fall} {
      lassign [dict get $wires $name $load_name $rf] block_min block_max lumped_min lumped_max slew_min slew_max
      set_assigned_delay -net -$rf -min -from $port -to $load [expr {$block_min - $lumped_min}]
      set_assigned_delay -net -$rf -max -from $port -to $load [expr {$block_max - $lumped_max}]
      set_assigned_transition -$rf -min $slew_min $load
      set_assigned_transition -$rf -max $slew_max $load
    }
    incr annotated
  }
  $edges finish
}
set expected 0
dict for {port loads} $wires {
  incr expected [dict size $loads]
}
if {$annotated != $expected} {
  fail "annotated $annotated input port wires, the port net pass gave $expected"
}
foreach clock {clk_core clk_reg} {
  dict for {load_name values} [dict get $wires $clock] {
    lassign [dict get $values rise] block_min block_max lumped_min lumped_max
    puts [format "Clock port %s to %s: %.4f ns in the block, %.4f ns from the model pin" \
      $clock $load_name $block_max [expr {$block_max - $lumped_max}]]
  }
}
puts "Annotated $annotated input port wires"

# Write the model
# The raw model goes to a file of its own, so that a stop half way leaves no
# model that looks finished.
file mkdir $views_dir
set raw_file $model_file.raw
file delete $model_file $raw_file
write_timing_model -library_name $model_name -cell_name mljet_dpd $raw_file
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
