# Boundary constraints of one mode

set project_root $::env(PROJECT_ROOT)
set source_dir $::env(VIEWS_SOURCE)
set views_dir $::env(VIEWS_DIR)
set mode $::env(VIEWS_MODE)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_name RM_IHPSG13_1P_256x32_c2_bm_bist
set final_db $source_dir/final.odb
set sdc_file $views_dir/mljet_dpd_$mode.sdc
set start [clock seconds]

proc fail {message} {
  puts "FAIL: sdc $::mode: $message"
  exit 1
}

if {$mode ni {func shift capture}} {
  fail "unknown mode, expected func, shift or capture"
}
set corners {slow typ fast}
set libraries [dict create \
  slow [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_dir/lib/${sram_name}_slow_1p08V_125C.lib] \
  typ [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib $sram_dir/lib/${sram_name}_typ_1p20V_25C.lib] \
  fast [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_dir/lib/${sram_name}_fast_1p32V_m55C.lib]]
set spef_files [dict create \
  slow $source_dir/final_slow.spef \
  typ $source_dir/final.spef \
  fast $source_dir/final_fast.spef]
foreach corner $corners {
  foreach input [list {*}[dict get $libraries $corner] [dict get $spef_files $corner]] {
    if {![file isfile $input]} {
      fail "missing $input"
    }
  }
}
if {![file isfile $final_db]} {
  fail "missing $final_db"
}

# Read the three corners with their parasitics
# The port budgets count from the register whose clock arrival lies nearest
# the mean at every corner loaded, so all three are loaded here, each with
# its own SPEF, before the constraints are read.
define_corners {*}$corners
foreach corner $corners {
  foreach library [dict get $libraries $corner] {
    read_liberty -corner $corner $library
  }
}
read_db $final_db
foreach corner $corners {
  read_spef -corner $corner [dict get $spef_files $corner]
}

# Read the mode with the tree built
set ::clock_tree_built 1
read_sdc $project_root/flow/sdc/$mode.sdc
foreach clock {clk_core clk_reg} {
  if {![get_property [get_clocks $clock] is_propagated]} {
    fail "$clock is not propagated"
  }
}

# Write the constraints as read
file mkdir $views_dir
file delete $sdc_file
set written $sdc_file.written
write_sdc -no_timestamp -digits 4 $written
set stream [open $written]
set body [read $stream]
close $stream
file delete $written
if {[regexp -line {^\s*source\s} $body]} {
  fail "write_sdc kept a source command"
}

# Note the mean clock arrival and the reference register of each clock
# The port budgets count from the clock's arrival at one register, so the
# chip can turn them into plain numbers at each corner.
set references [dict create]
foreach line [split $body "\n"] {
  if {[regexp {\-clock \[get_clocks \{(\S+)\}\] .*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
    dict set references $clock $pin 1
  }
}
set notes {}
foreach clock {clk_core clk_reg} {
  set arrivals {}
  foreach corner $corners {
    lappend arrivals [format "%s %.3f ns" $corner [mean_clock_arrival $clock $corner]]
  }
  lappend notes "# Mean arrival of $clock at its registers: [join $arrivals {, }]"
  set pins {}
  if {[dict exists $references $clock]} {
    set pins [dict keys [dict get $references $clock]]
  }
  if {[llength $pins] != 1} {
    fail "the port budgets on $clock name [llength $pins] reference registers"
  }
  lappend notes "# Port budgets on $clock count from the arrival at [lindex $pins 0]"
}

# Put the notes on top
set stream [open $sdc_file w]
puts $stream "# Mljet-DPD $mode mode at the block boundary"
puts $stream "# Written from [file normalize $final_db] with propagated clocks."
puts $stream [join $notes "\n"]
puts -nonewline $stream $body
close $stream
puts [format "Wrote %s in %d s" $sdc_file [expr {[clock seconds] - $start}]]
