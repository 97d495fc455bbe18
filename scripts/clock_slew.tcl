# Transition at every clock network pin against the SDC's clock-path limit
#
# Each mode's SDC sets a transition limit on clock paths (set_max_transition
# -clock_path). This check walks the clock network of the database from the
# clock ports through buffers, inverters and the clock pins of clock gates,
# and reads the worst transition at every pin of those nets, drivers and
# loads, in one session for each mode and corner on that corner's extracted
# parasitics. A pin over the mode's limit fails the check. The Liberty pin
# limits are not judged here.

set project_root $::env(PROJECT_ROOT)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_name RM_IHPSG13_1P_256x32_c2_bm_bist
set modes {func shift capture}
set corners {slow typ fast}
set worst_count 10

# Run one session a mode and corner, side by side, and collect the verdicts
if {![info exists ::env(SLEW_MODE)]} {
  foreach name {SLEW_DB SLEW_SPEF_STEM SLEW_WORK} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      puts "FAIL: clock slew: $name is not set"
      exit 1
    }
  }
  set db $::env(SLEW_DB)
  set stem $::env(SLEW_SPEF_STEM)
  set work_dir $::env(SLEW_WORK)
  puts "Clock transitions of $db with parasitics $stem*.spef"
  set missing {}
  foreach file [list $db ${stem}.spef ${stem}_slow.spef ${stem}_fast.spef] {
    if {![file isfile $file]} {
      lappend missing $file
    }
  }
  if {[llength $missing]} {
    puts "FAIL: clock slew: missing [join $missing {, }]"
    exit 1
  }
  file mkdir $work_dir
  set sessions {}
  foreach mode $modes {
    foreach corner $corners {
      lappend sessions [list $mode $corner]
    }
  }
  set threads [expr {[info exists ::env(SLEW_JOBS)] ? $::env(SLEW_JOBS) : 3}]
  # Start the sessions in batches of SLEW_JOBS
  for {set first 0} {$first < [llength $sessions]} {incr first $threads} {
    set commands {}
    foreach session [lrange $sessions $first [expr {$first + $threads - 1}]] {
      lassign $session mode corner
      file delete $work_dir/${mode}_$corner.log
      lappend commands "env SLEW_MODE=$mode SLEW_CORNER=$corner openroad -no_init -no_splash -exit -threads 1\
        [info script] > $work_dir/${mode}_$corner.log 2>&1 &"
    }
    catch {exec sh -c "[join $commands { }] wait"}
  }
  set failures {}
  foreach session $sessions {
    lassign $session mode corner
    set output ""
    if {[file isfile $work_dir/${mode}_$corner.log]} {
      set log [open $work_dir/${mode}_$corner.log]
      set output [read $log]
      close $log
    }
    foreach line [split $output "\n"] {
      if {[regexp {^(SESSION|  )} $line]} {
        puts $line
      }
    }
    set verdicts [regexp -all -inline -line {^SESSION (\S+) (\S+) (PASS|FAIL)(.*)$} $output]
    if {[llength $verdicts] != 5 || [lindex $verdicts 1] ne $mode || [lindex $verdicts 2] ne $corner} {
      lappend failures "$mode/$corner printed no verdict ($work_dir/${mode}_$corner.log)"
    } elseif {[lindex $verdicts 3] ne "PASS"} {
      lappend failures "$mode/$corner:[lindex $verdicts 4]"
    }
  }
  if {[llength $failures]} {
    puts "FAIL: clock slew: [join $failures {; }]"
    exit 1
  }
  puts "PASS: clock slew: every clock network pin within the SDC's clock-path limit in [join $modes {, }] at [join $corners {, }]"
  exit 0
}

# One mode at one corner
set mode $::env(SLEW_MODE)
set corner $::env(SLEW_CORNER)
set db $::env(SLEW_DB)
set stem $::env(SLEW_SPEF_STEM)
proc session_fail {text} {
  puts "SESSION $::mode $::corner FAIL $text"
  exit 1
}
set libraries [dict create \
  slow [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_dir/lib/${sram_name}_slow_1p08V_125C.lib] \
  typ [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib $sram_dir/lib/${sram_name}_typ_1p20V_25C.lib] \
  fast [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_dir/lib/${sram_name}_fast_1p32V_m55C.lib]]
set spefs [dict create slow ${stem}_slow.spef typ ${stem}.spef fast ${stem}_fast.spef]
foreach library [dict get $libraries $corner] {
  read_liberty $library
}
read_db $db
set block [ord::get_db_block]

# The limit as the mode's SDC states it
set sdc_file $project_root/flow/sdc/$mode.sdc
set sdc [open $sdc_file]
set sdc_text [read $sdc]
close $sdc
set limits [regexp -all -inline -line {^\s*set_max_transition\s+-clock_path\s+(\S+)\s+\[all_clocks\]} $sdc_text]
if {[llength $limits] != 2 || ![string is double -strict [lindex $limits 1]]} {
  session_fail "no single clock-path transition limit on all clocks in $sdc_file"
}
set limit [lindex $limits 1]
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef [dict get $spefs $corner]

# Walk the clock network
set buffer_pattern {^sg13g2_(buf|inv)_}
set gate_pattern {^sg13g2_s?lgcp_}
set clock_nets [dict create]
set pending {}
foreach port {clk_core clk_reg} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    session_fail "no net on port $port"
  }
  lappend pending [$bterm getNet]
}
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[dict exists $clock_nets [$net getName]]} {
    continue
  }
  dict set clock_nets [$net getName] $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp $buffer_pattern $master] || ([regexp $gate_pattern $master] && $pin eq "CLK")} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
}

# Read the worst transition at each pin and port of those nets
sta::worst_slack -max
set pin_count 0
set sram_count 0
set sram_worst 0.0
set over {}
set worst {}
dict for {name net} $clock_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] != 1} {
      session_fail "pin $pin_name of clock net $name not found in timing"
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      session_fail "no transition at $pin_name"
    }
    incr pin_count
    if {[[$inst getMaster] getName] eq $sram_name} {
      incr sram_count
      set sram_worst [expr {max($sram_worst, $slew)}]
    }
    lappend worst [list $pin_name $slew]
    if {$slew > $limit} {
      lappend over [list $pin_name $slew]
    }
  }
  foreach bterm [$net getBTerms] {
    set port [get_ports -quiet [$bterm getName]]
    if {$port eq ""} {
      session_fail "port [$bterm getName] of clock net $name not found in timing"
    }
    set slew [get_property $port slew_max]
    if {![string is double -strict $slew]} {
      session_fail "no transition at port [$bterm getName]"
    }
    incr pin_count
    lappend worst [list [$bterm getName] $slew]
    if {$slew > $limit} {
      lappend over [list [$bterm getName] $slew]
    }
  }
}
if {$sram_count != 8} {
  session_fail "the clock network reaches $sram_count SRAM clock pins, not 8"
}
set worst [lsort -real -decreasing -index 1 $worst]
puts [format "SESSION-INFO %s %s: %d nets, %d pins, worst %.4f ns at %s" $mode $corner \
  [dict size $clock_nets] $pin_count [lindex $worst 0 1] [lindex $worst 0 0]]
puts [format "  %s %s: %d clock network pins, limit %.3f ns, worst at an SRAM clock pin %.4f ns, worst transitions:" \
  $mode $corner $pin_count $limit $sram_worst]
foreach item [lrange $worst 0 [expr {$worst_count - 1}]] {
  puts [format "    %.4f ns %s" [lindex $item 1] [lindex $item 0]]
}
if {[llength $over]} {
  set names {}
  foreach item [lrange [lsort -real -decreasing -index 1 $over] 0 9] {
    lappend names [format "%s %.4f ns" {*}$item]
  }
  session_fail [format "%d pins over %.3f ns: %s" [llength $over] $limit [join $names {, }]]
}
puts "SESSION $mode $corner PASS"
