# Endpoint slacks for wire model calibration

source $::env(PROJECT_ROOT)/flow/scripts/setup.tcl
read_db $::env(RC_DB)
set ::clock_tree_built 1
read_constraints func

# Read the kit's wire model
set model [kit_wire_model]
lassign [dict get $model signal] wire_signal_resistance wire_signal_capacitance
lassign [dict get $model clock] wire_clock_resistance wire_clock_capacitance

# Load the parasitics to compare
set source $::env(RC_SOURCE)
if {$source eq "extracted"} {
  read_spef -corner slow $::env(RC_SPEF)
} else {
  source $platform_dir/setRC.tcl
  set factor $::env(RC_FACTOR)
  if {$source eq "placement"} {
    set_wire_rc -signal -resistance [expr {$wire_signal_resistance * $factor}] \
      -capacitance [expr {$wire_signal_capacitance * $factor}]
    set clock_factor [expr {[info exists ::env(RC_CLOCK_FACTOR)] ? $::env(RC_CLOCK_FACTOR) : $factor}]
    set_wire_rc -clock -resistance [expr {$wire_clock_resistance * $clock_factor}] \
      -capacitance [expr {$wire_clock_capacitance * $clock_factor}]
    estimate_parasitics -placement
  } else {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
      lassign [dict get $model $layer] resistance capacitance
      set_layer_rc -layer $layer -resistance [expr {$resistance * $factor}] \
        -capacitance [expr {$capacitance * $factor}]
    }
    set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-Metal5
    global_route -allow_congestion
    estimate_parasitics -global_routing
  }
}

# Write the worst endpoints or the slack at the given ones
set out [open $::env(RC_OUT) w]
if {[info exists ::env(RC_PINS)]} {
  set pins [split [string trim [exec cat $::env(RC_PINS)]] "\n"]
  foreach name $pins {
    puts $out "$name [get_property [get_pins $name] slack_max]"
  }
} else {
  foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 400 -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint]
    if {[get_property $pin is_port]} {
      continue
    }
    puts $out "[get_full_name $pin] [get_property $path_end slack]"
  }
}
close $out
puts "Wrote $::env(RC_OUT)"
