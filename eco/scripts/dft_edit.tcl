# Scan chain tails re-stitched on a copy of the release 1.2 database

source $::env(PROJECT_ROOT)/flow/scripts/setup.tcl
source $::env(PROJECT_ROOT)/flow/scripts/kit_rules.tcl
source $::env(PROJECT_ROOT)/eco/scripts/trunk_nets.tcl

read_db $::env(START_DIR)/final.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build_dir/reports
set log [open $build_dir/reports/dft_change.txt w]
proc note {text} {
  puts $text
  puts $::log $text
}

proc um {value} {
  return [format %.2f [expr {$value / double($::dbu)}]]
}

# Read the chain report of release 1.2
set file [open $::env(SCAN_CHAIN_START)]
set rows [split [string trim [read $file]] "\n"]
close $file
set chains [dict create]
foreach row $rows {
  set row [split [string trim $row] " "]
  dict set chains [lindex $row 0] [dict create clock [lindex $row 1] names [lrange $row 3 end]]
}

# Read the flops named to end each chain
set file [open $::env(DFT_TAILS)]
set tails {}
foreach line [split [string trim [read $file]] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  lassign $line chain name
  lappend tails $chain $name
}
close $file

# Neighbour nets on which an earlier attempt's route left markers
# They are routed again with the change, so that the router can make room.
set neighbours {}
if {[file exists $::env(DFT_NEIGHBOURS)]} {
  set file [open $::env(DFT_NEIGHBOURS)]
  set neighbours [lsort -unique [split [string trim [read $file]] "\n"]]
  close $file
}

proc find_flop {name} {
  set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 110 "Flop $name of the chain report is missing from the database"
  }
  return $inst
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

# Follow a net back through buffers and delay cells to the net of a flop's Q
# The pins on the way are those that the flop's scan path drives towards the
# next scan input or scan_out, from the flop outward.
proc scan_path {net flop {pins {}}} {
  set sink NULL
  for {set step 0} {$step < 20} {incr step} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {$inst eq $flop && [[$driver getMTerm] getName] eq "Q"} {
      return $pins
    }
    if {![is_repeater $inst]} {
      break
    }
    set sink [$inst findITerm A]
    set pins [linsert $pins 0 $sink]
    set net [$sink getNet]
  }
  utl::error FLW 111 "No scan path from [$flop getName]/Q to net [$net getName]"
}

proc scan_sink {pin flop} {
  return [lindex [scan_path [$pin getNet] $flop [list $pin]] 0]
}

# Find the reset root of a flop through the reset tree's buffers
proc reset_root {flop} {
  set iterm [$flop findITerm RESET_B]
  if {$iterm eq "NULL"} {
    return ""
  }
  set net [$iterm getNet]
  for {set step 0} {$step < 30} {incr step} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![is_repeater $inst]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc distance {first second} {
  set x1 [[$first getBBox] xMin]
  set y1 [[$first getBBox] yMin]
  set x2 [[$second getBBox] xMin]
  set y2 [[$second getBBox] yMin]
  return [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / double($::dbu)}]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# A net with wiring on TopMetal1 or its vias, which the ECO's route below
# TopMetal1 would take away from layers that stay as released
proc wired_above_metal5 {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  foreach shape [wire_shapes $wire] {
    set layer [lindex $shape 1]
    if {[lindex $shape 0] eq "via"} {
      set layer [$layer getTopLayer]
    }
    if {[regexp {^Top} [$layer getName]]} {
      return 1
    }
  }
  return 0
}

proc nearest_pin {flop pins} {
  set best ""
  foreach pin $pins {
    set length [distance $flop [$pin getInst]]
    if {$best eq "" || $length < [lindex $best 1]} {
      set best [list $pin $length]
    }
  }
  return $best
}

# Scan input of the next flop of a chain
proc next_scan_pin {names index} {
  return [[find_flop [lindex $names [expr {$index + 1}]]] findITerm SCD]
}

set reset_roots {clk_core u_core_reset/* clk_reg u_reg_reset/*}
set touched {}
set new_rows [dict create]
dict for {chain fields} $chains {
  dict set new_rows $chain [dict get $fields names]
}

foreach {chain name} $tails {
  if {![dict exists $chains $chain]} {
    utl::error FLW 112 "Chain $chain is not in the chain report"
  }
  set clock [dict get $chains $chain clock]
  set names [dict get $chains $chain names]
  set last [expr {[llength $names] - 1}]
  set tail [find_flop [lindex $names $last]]

  # Rank the other candidates of the chain, for the record
  set tail_port [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set tail_path [scan_path $tail_port $tail]
  note "Chain $chain ($clock, [llength $names] flops) ends on [lindex $names $last] ([[$tail getMaster] getName]), reset '[reset_root $tail]'"
  note "  Its Q reaches scan_out\[$chain\] through [join [lmap pin $tail_path {pin_name $pin}] {, }]"
  # The path may be cut only at a pin whose net has no wiring on TopMetal1,
  # since the ECO's route stays below it
  set cut_path {}
  foreach pin $tail_path {
    if {[wired_above_metal5 [$pin getNet]]} {
      note "  [pin_name $pin] is not a cut point: [[$pin getNet] getName] has wiring on TopMetal1"
    } else {
      lappend cut_path $pin
    }
  }
  if {![llength $cut_path]} {
    utl::error FLW 117 "Every net of chain $chain's scan-out path has wiring on TopMetal1"
  }

  # Rank the flops that may end the chain by the wire that each would add
  # The new last flop takes the scan path at the pin nearest to it, and both
  # its scan input and its Q reach that pin, so the cost is twice the distance.
  set ranking {}
  for {set position 0} {$position < $last} {incr position} {
    set candidate [find_flop [lindex $names $position]]
    if {[string match [dict get $reset_roots $clock] [reset_root $candidate]] \
        && ![regexp {_sync/|_reset/} [lindex $names $position]]} {
      lassign [nearest_pin $candidate $cut_path] pin length
      lappend ranking [list [expr {2 * $length}] [lindex $names $position] [pin_name $pin]]
    }
  }
  note "  Flops cleared by the $clock reset: [llength $ranking]; nearest to the tail and its sink:"
  foreach entry [lrange [lsort -real -index 0 $ranking] 0 4] {
    note [format "    %8.1f um  %s at %s" {*}$entry]
  }

  # Check the new last flop: cleared by its chain's domain reset, no synchronizer
  set index [lsearch -exact $names $name]
  if {$index < 0 || $index == $last} {
    utl::error FLW 113 "$name is not a flop of chain $chain ahead of its last one"
  }
  set flop [find_flop $name]
  set root [reset_root $flop]
  if {![string match [dict get $reset_roots $clock] $root]} {
    utl::error FLW 114 "$name is not cleared by the $clock reset (reset from '$root')"
  }
  if {[regexp {_sync/|_reset/} $name]} {
    utl::error FLW 115 "$name is a synchronizer stage"
  }

  # Take the named flop out of its place: its scan input net feeds its successor
  set flop_in [$flop findITerm SCD]
  set before_net [$flop_in getNet]
  set flop_q_net [[$flop findITerm Q] getNet]
  set flop_sink [scan_sink [next_scan_pin $names $index] $flop]
  $flop_sink disconnect
  $flop_sink connect $before_net

  # Cut the old last flop's scan path at the pin nearest to the new one
  lassign [nearest_pin $flop $cut_path] tail_sink length
  set tail_q_net [$tail_sink getNet]
  $flop_in disconnect
  $flop_in connect $tail_q_net
  $tail_sink disconnect
  $tail_sink connect $flop_q_net
  note "  New last flop: $name ([[$flop getMaster] getName]) at position $index, [format %.1f $length] um from [pin_name $tail_sink]"
  note "  [pin_name $flop_sink] moved to [$before_net getName]"
  note "  $name/SCD moved to [$tail_q_net getName]"
  note "  [pin_name $tail_sink] moved to [$flop_q_net getName]"
  foreach net [list $before_net $flop_q_net $tail_q_net] {
    if {[$net getName] ni $touched} {
      lappend touched [$net getName]
    }
  }
  dict set new_rows $chain [concat [lreplace $names $index $index] [list $name]]
}
if {![llength $tails]} {
  utl::error FLW 116 "No chain tail is named in $::env(DFT_TAILS)"
}

# Add the named hold buffers of the capture mode
# Each goes in front of one register pin, over fill near that register.
set file [open $::env(DFT_HOLD)]
set holds {}
foreach line [split [string trim [read $file]] "\n"] {
  if {![regexp {^\s*(#|$)} $line]} {
    lappend holds {*}$line
  }
}
close $file
set fill_prefix dft_eco_fill
source $::env(PROJECT_ROOT)/eco/scripts/place_over_fill.tcl
set added_cells {}
foreach {pin_name master_name name} $holds {
  set separator [string last / $pin_name]
  set register [find_flop [string range $pin_name 0 [expr {$separator - 1}]]]
  set pin [$register findITerm [string range $pin_name [expr {$separator + 1}] end]]
  set master [$db findMaster $master_name]
  if {$pin eq "NULL" || $master eq "NULL" || [$block findInst $name] ne "NULL"} {
    utl::error FLW 118 "Cannot add hold buffer $name ($master_name) at $pin_name"
  }
  set old_net [$pin getNet]
  set buffer [odb::dbInst_create $block $master $name]
  set new_net [odb::dbNet_create $block ${name}_out]
  [$buffer findITerm A] connect $old_net
  $pin disconnect
  $pin connect $new_net
  [$buffer findITerm X] connect $new_net
  lassign [$register getLocation] target_x target_y
  region_wires
  place_over_fill $buffer
  note "Hold buffer $name ($master_name) drives $pin_name from [$old_net getName]"
  lappend added_cells $name
  foreach net [list $old_net $new_net] {
    if {[$net getName] ni $touched} {
      lappend touched [$net getName]
    }
  }
}
global_connect
foreach name $added_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      utl::error FLW 119 "Supply pin $name/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}

# Route the neighbours again too
foreach name $neighbours {
  if {[$block findNet $name] eq "NULL"} {
    utl::error FLW 120 "Neighbour net $name is missing"
  }
  if {$name ni $touched} {
    note "Neighbour net $name is routed again"
    lappend touched $name
  }
}

# Write the chain report in the new order
set file [open $build_dir/scan_chains.txt w]
dict for {chain names} $new_rows {
  puts $file [join [concat $chain [dict get $chains $chain clock] [llength $names] $names] " "]
}
close $file

# Frame of the touched nets, for the pictures
set frame {}
foreach name $touched {
  foreach iterm [[$block findNet $name] getITerms] {
    set box [[$iterm getInst] getBBox]
    if {![llength $frame]} {
      set frame [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set frame [list [expr {min([lindex $frame 0], [$box xMin])}] [expr {min([lindex $frame 1], [$box yMin])}] \
      [expr {max([lindex $frame 2], [$box xMax])}] [expr {max([lindex $frame 3], [$box yMax])}]]
  }
}
set margin [expr {12 * $dbu}]
set file [open $build_dir/reports/dft_frame.txt w]
puts $file [lmap value [list [expr {[lindex $frame 0] - $margin}] [expr {[lindex $frame 1] - $margin}] \
  [expr {[lindex $frame 2] + $margin}] [expr {[lindex $frame 3] + $margin}]] {expr {$value / double($dbu)}}]
close $file

# Log the change
note "Cells added: [llength $added_cells] ([join $added_cells {, }]), removed: 0, moved: 0"
note "Fill removed: [llength $removed_fill], fill added: [llength $added_fill]"
note "Nets to route: [llength $touched]"
foreach name $touched {
  note "  $name"
}
close $log

# The register port ECO's route and splice stages read these files
set file [open $build_dir/regport_nets.txt w]
puts $file [join $touched "\n"]
close $file
write_db $build_dir/regport_edit.odb
write_def $build_dir/regport_edit.def
