# Port timing of the block or of its model in one mode at one corner

set project_root $::env(PROJECT_ROOT)
set side $::env(VIEWS_SIDE)
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_name RM_IHPSG13_1P_256x32_c2_bm_bist

proc fail {message} {
  puts "FAIL: port timing $::side $::mode $::corner: $message"
  exit 1
}

proc require_file {path} {
  if {![file isfile $path]} {
    fail "missing $path"
  }
}

set stdcell_libraries [dict create \
  slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  typ $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
set sram_libraries [dict create \
  slow $sram_dir/lib/${sram_name}_slow_1p08V_125C.lib \
  typ $sram_dir/lib/${sram_name}_typ_1p20V_25C.lib \
  fast $sram_dir/lib/${sram_name}_fast_1p32V_m55C.lib]
set spef_names [dict create slow final_slow.spef typ final.spef fast final_fast.spef]
if {![dict exists $stdcell_libraries $corner]} {
  fail "unknown corner"
}
set sdc_file $project_root/flow/sdc/$mode.sdc
if {$mode ni {func shift capture}} {
  fail "unknown mode"
}
require_file $sdc_file
require_file [dict get $stdcell_libraries $corner]
read_liberty [dict get $stdcell_libraries $corner]

# Load the block with its parasitics, or the model in a one-cell wrapper
if {$side eq "block"} {
  set final_db $::env(VIEWS_SOURCE)/final.odb
  set spef_file $::env(VIEWS_SOURCE)/[dict get $spef_names $corner]
  require_file [dict get $sram_libraries $corner]
  require_file $final_db
  require_file $spef_file
  read_liberty [dict get $sram_libraries $corner]
  read_db $final_db
} elseif {$side eq "model"} {
  require_file $::env(VIEWS_MODEL)
  require_file $::env(VIEWS_WRAPPER)
  if {[catch {read_liberty $::env(VIEWS_MODEL)} message]} {
    fail "cannot read $::env(VIEWS_MODEL): $message"
  }
  read_verilog $::env(VIEWS_WRAPPER)
  if {[catch {link_design mljet_dpd_wrapper} message] || [get_cells -quiet u_model] eq ""} {
    fail "cannot link the wrapper around the model: $message"
  }
} else {
  fail "unknown side, expected block or model"
}

# Constrain both sides alike
# The mode's constraints are read with the tree taken as not built, so the
# port budgets come without a reference pin and can be replaced below. The clocks are
# then propagated, and the derates and uncertainties are taken out, since
# the model carries none of them.
set ::clock_tree_built 0
read_sdc $sdc_file
set_propagated_clock [all_clocks]
unset_timing_derate
set_clock_uncertainty -setup 0.0 [all_clocks]
set_clock_uncertainty -hold 0.0 [all_clocks]

# Put every sampled port at zero delay on its own clock
# A port sampled on two clocks, such as a reset pin in capture, keeps one of
# them at a time, since set_input_delay without -add_delay drops the other.
proc set_port_delay {object clock direction} {
  if {$direction eq "input"} {
    set_input_delay 0.0 -clock $clock $object
  } else {
    set_output_delay 0.0 -clock $clock $object
  }
}
set samples {}
set clock_counts [dict create]
foreach {port clock} $::env(VIEWS_PORTS) {
  set object [get_ports -quiet $port]
  if {$object eq ""} {
    fail "no port $port"
  }
  set direction [get_property $object direction]
  set_port_delay $object $clock $direction
  lappend samples $port $clock $direction
  dict incr clock_counts $port
}

# Read the block's parasitics after the last load
# With parasitics annotated, OpenSTA keeps a net's delays from the load it
# first timed.
if {$side eq "block"} {
  read_spef $spef_file
}

# Report the model's arcs of each sampled port
if {$side eq "model"} {
  set model_cell [lindex [get_lib_cells */mljet_dpd] 0]
  foreach arc_set [$model_cell timing_arc_sets] {
    set from [$arc_set from]
    set from_name [expr {$from eq "NULL" ? "-" : [$from name]}]
    puts "ARC [[$arc_set to] name] [$arc_set role] $from_name"
  }
}

# Setup and hold requirement at an input, clock to output at an output
# With zero port delays, the setup requirement is the data delay less the
# capturing clock's latency plus the register's setup time, and the hold
# requirement the latency less the data delay plus the hold time.
proc worst_end {arguments} {
  set worst ""
  foreach end [find_timing_paths {*}$arguments -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  return $worst
}

proc value_ns {seconds} {
  return [format %.4f [expr {$seconds * 1e9}]]
}

proc print_requirement {port clock kind rf end} {
  set edge [$end target_clk_edge]
  set data [$end data_arrival_time]
  set latency [$end target_clk_delay]
  if {$kind in {setup recovery}} {
    set value [expr {$data - $latency + [$end margin]}]
  } else {
    set value [expr {$latency - $data + [$end margin]}]
  }
  set role [string map {" " _} [$end check_role]]
  puts "PORT $port $clock $kind $rf [value_ns $value] [get_name [$edge clock]] [$edge transition] $role"
}

# Find the worst recovery or removal check of a reset pin
# The model merges these into its setup and hold arcs with the pin's checks
# at data inputs, so the block reports them on their own as well. Every
# endpoint of the pin is visited, since a data check can be the worst of its
# clock's group.
proc worst_reset_check {object rf clock role} {
  set path_delay [expr {$role eq "recovery" ? "max" : "min"}]
  set worst ""
  foreach end [find_timing_paths -${rf}_from $object -path_delay $path_delay -to [get_clocks $clock] \
      -group_path_count 100000 -endpoint_path_count 1] {
    if {[$end is_unconstrained] || [$end check_role] ne $role} {
      continue
    }
    if {$worst eq "" || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  return $worst
}
set reset_ports {}
if {$side eq "block" && [info exists ::env(VIEWS_RESETS)]} {
  set reset_ports $::env(VIEWS_RESETS)
}

foreach {port clock direction} $samples {
  set object [get_ports $port]

  # Time a port of several clocks on one clock at a time
  # Its paths to the other clock's registers are crossings, which the
  # capture clock filter leaves out.
  set to {}
  if {[dict get $clock_counts $port] > 1} {
    set_port_delay $object $clock $direction
    set to [list -to [get_clocks $clock]]
  }
  foreach rf {rise fall} {
    if {$direction eq "input"} {
      foreach {kind path_delay} {setup max hold min} {
        set end [worst_end [list -${rf}_from $object -path_delay $path_delay {*}$to]]
        if {$end eq "" || [$end is_unconstrained]} {
          puts "PORT $port $clock $kind $rf none"
          continue
        }
        print_requirement $port $clock $kind $rf $end
      }
      if {$port in $reset_ports} {
        foreach kind {recovery removal} {
          set end [worst_reset_check $object $rf $clock $kind]
          if {$end eq ""} {
            puts "PORT $port $clock $kind $rf none"
          } else {
            print_requirement $port $clock $kind $rf $end
          }
        }
      }
    } else {
      foreach {kind path_delay} {output_max max output_min min} {
        set end [worst_end [list -${rf}_to $object -path_delay $path_delay]]
        if {$end eq ""} {
          puts "PORT $port $clock $kind $rf none"
          continue
        }
        if {![regexp {^\S+ \S+ \S+ (\S+) } [[$end path] tag] -> launch]} {
          set launch unknown
        }
        puts "PORT $port $clock $kind $rf [value_ns [$end data_arrival_time]] $launch"
      }
    }
  }
}
puts "DONE $side $corner"
