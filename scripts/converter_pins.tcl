# Converter pin table

set project_root $::env(PROJECT_ROOT)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_name RM_IHPSG13_1P_256x32_c2_bm_bist

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set build_dir [setting BUILD_DIR $project_root/build/flow]
set database [setting CONVERTER_DB $build_dir/final/final.odb]
set spef [setting CONVERTER_SPEF [file rootname $database].spef]
set work_dir [setting CONVERTER_WORK $project_root/build/checks/converter_pins]
set table [setting CONVERTER_TABLE $project_root/doc/converter_pins.rst]
set corners {slow typical fast}
set corner_timeout [setting CONVERTER_CORNER_TIMEOUT 900]

proc fail {message} {
  puts "FAIL: converter pins: $message"
  exit 1
}

# Run one session a corner, then assemble the table
# Several corners in one session mix their propagated clock latencies, so
# each corner gets an OpenROAD of its own.
if {![info exists ::env(CONVERTER_CORNER)]} {
  set run [setting CONVERTER_RUN ""]
  set commit [setting CONVERTER_COMMIT ""]
  if {$run eq "" || $commit eq ""} {
    fail "set CONVERTER_RUN and CONVERTER_COMMIT to the flow run and commit of $database"
  }
  if {![file isfile $database]} {
    fail "missing $database"
  }
  puts "Converter pins from $database (flow run $run, commit $commit)"
  file mkdir $work_dir
  set records {}
  foreach corner $corners {
    set record $work_dir/$corner.txt
    set log $work_dir/$corner.log
    file delete $record
    puts "Timing corner $corner"
    set ::env(CONVERTER_CORNER) $corner
    set status [catch {exec timeout $corner_timeout openroad -no_init -no_splash -exit -threads 1 \
      [info script] > $log 2>@1} message]
    if {$status} {
      set code $::errorCode
      if {![catch {exec grep -E {^(FAIL|Error|\[ERROR)} $log} lines]} {
        puts $lines
      }
      if {[lindex $code 0] eq "CHILDSTATUS" && [lindex $code 2] == 124} {
        fail "$corner timed out after $corner_timeout s (log $log)"
      }
      fail "$corner session failed (log $log)"
    }
    if {![file isfile $record]} {
      fail "$corner session wrote no record (log $log)"
    }
    lappend records $record
  }
  unset ::env(CONVERTER_CORNER)

  set assembler [file join [file dirname [file normalize [info script]]] converter_pins.py]
  if {[catch {exec python3 $assembler table --run $run --commit $commit --out $table {*}$records 2>@1} output]} {
    puts $output
    fail "the table could not be assembled"
  }
  puts $output
  exit 0
}

# Read the corner's views and the design
set corner $::env(CONVERTER_CORNER)
set libraries [dict create \
  slow [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_dir/lib/${sram_name}_slow_1p08V_125C.lib] \
  typical [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib $sram_dir/lib/${sram_name}_typ_1p20V_25C.lib] \
  fast [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_dir/lib/${sram_name}_fast_1p32V_m55C.lib]]
set spef_suffixes [dict create slow _slow typical "" fast _fast]
set corner_spef [file rootname $spef][dict get $spef_suffixes $corner].spef
foreach file [concat [dict get $libraries $corner] [list $database $corner_spef]] {
  if {![file isfile $file]} {
    fail "$corner: missing $file"
  }
}
foreach library [dict get $libraries $corner] {
  read_liberty $library
}
read_db $database
set block [ord::get_db_block]

set part $work_dir/$corner.part
set record [open $part w]
puts $record "corner $corner"
puts $record "liberty [lmap library [dict get $libraries $corner] {file tail $library}]"
puts $record "spef [file tail $corner_spef]"

# Find the notch from its placement blockage
set die [$block getDieArea]
set notch {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax] && [$box xMin] > [$die xMin]} {
    set notch [list [$box xMin] [$box yMin]]
  }
}
if {$notch eq {}} {
  fail "$corner: no notch blockage at the die's north-east corner"
}
puts $record "die [$block getDbUnitsPerMicron] [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $record "notch [join $notch]"

# Record the converter pins and clk_core
set port_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(dac|obs)_} $name] && $name ne "clk_core"} {
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] != 1} {
    fail "$corner: $name has [llength $boxes] pin shapes"
  }
  set box [lindex $boxes 0]
  puts $record [format "port %s %s %s %d %d %d %d" $name [string tolower [$bterm getIoType]] \
    [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  incr port_count
}
puts "Pins recorded: $port_count"

# Constrain with the tree propagated and annotate the corner's parasitics
set ::clock_tree_built 1
read_sdc $project_root/flow/sdc/func.sdc
read_spef $corner_spef
sta::worst_slack -max
sta::worst_slack -min

# Earliest or latest arrival launched by the rising edge of clk_core
# Clock pins must carry a propagated clock tag, data pins a data tag.
proc arrival {pin side edges kind} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach edge $edges {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) (\S)( \(clock (prop|ideal)\))?} [$path tag] -> clock clock_edge - mode]} {
        fail "$::corner: unparsed path tag at [get_full_name $pin]: [$path tag]"
      }
      if {$clock ne "clk_core" || $clock_edge ne "^"} {
        continue
      }
      if {$kind eq "clock" && $mode ne "prop"} {
        fail "$::corner: clk_core is not propagated at [get_full_name $pin]"
      }
      if {$kind eq "data" && $mode ne ""} {
        continue
      }
      lappend found [expr {[$path arrival] * 1e9}]
    }
    $paths finish
  }
  if {![llength $found]} {
    fail "$::corner: no $side arrival of clk_core at [get_full_name $pin]"
  }
  if {$side eq "max"} {
    return [tcl::mathfunc::max {*}$found]
  }
  return [tcl::mathfunc::min {*}$found]
}

proc arrivals {pin edges kind} {
  return [format "%.4f %.4f" [arrival $pin min $edges $kind] [arrival $pin max $edges $kind]]
}

puts $record "clock_pin [arrivals [sta::get_port_pin [get_ports clk_core]] rise clock]"

# Trace each DAC port back through its output buffers to its register
set dac_ports [lsort -dictionary [lmap port [get_ports {dac_*}] {get_full_name $port}]]
if {![llength $dac_ports]} {
  fail "$corner: no dac ports"
}
foreach name $dac_ports {
  set port [get_ports $name]
  set starts [get_fanin -to $port -flat -startpoints_only]
  if {[llength $starts] != 1 || ![get_property [lindex $starts 0] is_register_clock]} {
    fail "$corner: $name has [llength $starts] startpoints, not one register"
  }
  set clock_pin [lindex $starts 0]
  set register [get_full_name [$clock_pin instance]]
  set buffers {}
  foreach cell [get_fanin -to $port -flat -only_cells] {
    set cell_name [get_full_name $cell]
    if {$cell_name eq "" || $cell_name eq $register} {
      continue
    }
    set library_cell [$cell liberty_cell]
    if {$library_cell eq "NULL" || ![$library_cell is_buffer]} {
      fail "$corner: $name passes through $cell_name ([get_property $cell ref_name]), not a buffer"
    }
    lappend buffers [get_property $cell ref_name]
  }
  if {![llength $buffers]} {
    set buffers none
  }
  puts $record "register $name $register [get_property [$clock_pin instance] ref_name] [join $buffers ,]"
  puts $record "insertion $register [arrivals $clock_pin rise clock]"
  puts $record "output $name [arrivals [sta::get_port_pin $port] {rise fall} data]"
}
puts "DAC registers traced: [llength $dac_ports]"

puts $record end
close $record
file rename -force $part $work_dir/$corner.txt
puts "Record written: $work_dir/$corner.txt"
