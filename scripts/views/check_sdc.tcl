# Boundary constraints read back on the netlist view

set mode $::env(VIEWS_MODE)
set netlist $::env(VIEWS_NETLIST)
set sdc_file $::env(VIEWS_SDC)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_name RM_IHPSG13_1P_256x32_c2_bm_bist
set failures {}

proc fail {message} {
  puts "FAIL: sdc $::mode: $message"
  exit 1
}

# Values held by case analysis in each mode
set case_values [dict create \
  func {scan_mode 0 scan_en 0} \
  shift {scan_mode 1 scan_en 1} \
  capture {scan_mode 1 scan_en 0}]
if {![dict exists $case_values $mode]} {
  fail "unknown mode, expected func, shift or capture"
}

# Clocks of the ports timed against more than one clock
# In capture each reset pin is timed against both clocks, so that recovery
# and removal are checked at every flop that it clears.
set port_clocks [dict create \
  func {} \
  shift {} \
  capture {rst_core_n {clk_core clk_reg} rst_reg_n {clk_core clk_reg}}]

set libraries [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib $sram_dir/lib/${sram_name}_typ_1p20V_25C.lib]
foreach input [list {*}$libraries $netlist $sdc_file] {
  if {![file isfile $input]} {
    fail "missing $input"
  }
}
puts "Reading $sdc_file on $netlist"

# Check the text stands alone
set stream [open $sdc_file]
set text [read $stream]
close $stream
foreach {pattern reason} {
  {(?n)^\s*source\s} "sources another file"
  {/opt/} "names a file under /opt"
  {at_mean_arrival|mean_clock_arrival|clock_arrival::} "calls the port budget procedures"
  {(?n)^\s*(proc|set)\s} "defines procedures or variables"
} {
  if {[regexp $pattern $text]} {
    lappend failures "the constraints are not self-contained: the file $reason"
  }
}

# Link the netlist and read the constraints
foreach library $libraries {
  read_liberty $library
}
read_verilog $netlist
link_design mljet_dpd
sta::redirect_string_begin
set read_error [catch {read_sdc $sdc_file} message]
set messages [sta::redirect_string_end]
if {$read_error} {
  lappend failures "read_sdc stopped: $message"
}
foreach warning [regexp -all -inline -line {^.*(?:Warning|Error).*$} $messages] {
  lappend failures "unmatched or rejected object: [string trim $warning]"
}

# Clocks, propagation and the mode's case analysis
foreach clock {clk_core clk_reg} {
  set object [get_clocks -quiet $clock]
  if {$object eq ""} {
    lappend failures "no clock $clock"
  } elseif {![get_property $object is_propagated]} {
    lappend failures "$clock is not propagated"
  }
}
dict for {port value} [dict get $case_values $mode] {
  if {![regexp "(?n)^set_case_analysis $value \\\[get_ports \\{$port\\}\\\]$" $text]} {
    lappend failures "no case analysis of $port at $value"
  }
}
foreach {pattern title} {
  {(?n)^set_false_path -hold} "hold false paths"
  {(?n)^set_max_delay -ignore_clock_latency} "bounded crossings"
} {
  if {![regexp $pattern $text]} {
    lappend failures "no $title"
  }
}

# Every data port keeps its budget
set budgeted [dict create input {} output {}]
foreach {line direction name} [regexp -all -inline -line \
    {^set_(input|output)_delay .*\[get_ports \{([^\}]+)\}\]$} $text] {
  dict lappend budgeted $direction $name
}
set held [dict keys [dict get $case_values $mode]]
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ni {clk_core clk_reg} && $name ni $held && $name ni [dict get $budgeted input]} {
    lappend failures "no input delay on $name"
  }
}
foreach port [all_outputs] {
  set name [get_full_name $port]
  if {$name ni [dict get $budgeted output]} {
    lappend failures "no output delay on $name"
  }
}

# Every port of several clocks keeps a maximum and a minimum delay on each
set bounds [dict create]
foreach {line options clock name} [regexp -all -inline -line \
    {^set_input_delay (.*)-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{([^\}]+)\}\]$} $text] {
  set sides {}
  if {![string match "*-min *" $line]} {
    lappend sides max
  }
  if {![string match "*-max *" $line]} {
    lappend sides min
  }
  foreach side $sides {
    dict set bounds $name $clock $side 1
  }
}
dict for {name clocks} [dict get $port_clocks $mode] {
  foreach clock $clocks {
    foreach side {max min} {
      if {![dict exists $bounds $name $clock $side]} {
        lappend failures "$name has no $side input delay on $clock"
      }
    }
  }
}

# Time the netlist once under the constraints
if {[catch {sta::worst_slack -max} slack]} {
  lappend failures "timing stopped: $slack"
} else {
  puts [format "Worst setup slack without parasitics at typ: %.3f ns" $slack]
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL: sdc $mode: $failure"
  }
  exit 1
}
set reset_note ""
if {[dict size [dict get $port_clocks $mode]]} {
  set reset_note ", [join [dict keys [dict get $port_clocks $mode]] { and }] on both clocks"
}
puts "PASS: sdc $mode: reads on the netlist without warnings, clocks propagated, every port budgeted$reset_note"
