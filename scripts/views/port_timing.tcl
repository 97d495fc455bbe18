# Port timing of the block or of its model at one corner

set project_root $::env(PROJECT_ROOT)
set side $::env(VIEWS_SIDE)
set corner $::env(VIEWS_CORNER)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_name RM_IHPSG13_1P_256x32_c2_bm_bist

proc fail {message} {
  puts "FAIL: port timing $::side $::corner: $message"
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
# func.sdc is read with the tree taken as not built, so the port budgets
# come without a reference pin and can be replaced below. The clocks are
# then propagated, and the derates and uncertainties are taken out, since
# the model carries none of them.
set ::clock_tree_built 0
read_sdc $project_root/flow/sdc/func.sdc
set_propagated_clock [all_clocks]
unset_timing_derate
set_clock_uncertainty -setup 0.0 [all_clocks]
set_clock_uncertainty -hold 0.0 [all_clocks]

# Put every sampled port at zero delay on its own clock
set samples {}
foreach {port clock} $::env(VIEWS_PORTS) {
  set object [get_ports -quiet $port]
  if {$object eq ""} {
    fail "no port $port"
  }
  if {[get_property $object direction] eq "input"} {
    set_input_delay 0.0 -clock $clock $object
  } else {
    set_output_delay 0.0 -clock $clock $object
  }
  lappend samples $port $clock [get_property $object direction]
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

foreach {port clock direction} $samples {
  set object [get_ports $port]
  foreach rf {rise fall} {
    if {$direction eq "input"} {
      foreach {kind path_delay} {setup max hold min} {
        set end [worst_end [list -${rf}_from $object -path_delay $path_delay]]
        if {$end eq "" || [$end is_unconstrained]} {
          puts "PORT $port $kind $rf none"
          continue
        }
        set edge [$end target_clk_edge]
        set capture [get_name [$edge clock]]
        set data [$end data_arrival_time]
        set latency [$end target_clk_delay]
        set value [expr {$kind eq "setup" ? $data - $latency + [$end margin] : $latency - $data + [$end margin]}]
        puts "PORT $port $kind $rf [value_ns $value] $capture [$edge transition]"
      }
    } else {
      foreach {kind path_delay} {output_max max output_min min} {
        set end [worst_end [list -${rf}_to $object -path_delay $path_delay]]
        if {$end eq ""} {
          puts "PORT $port $kind $rf none"
          continue
        }
        if {![regexp {^\S+ \S+ \S+ (\S+) } [[$end path] tag] -> launch]} {
          set launch unknown
        }
        puts "PORT $port $kind $rf [value_ns [$end data_arrival_time]] $launch"
      }
    }
  }
}
puts "DONE $side $corner"
