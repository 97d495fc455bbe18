# Canceller netlist change on the release 1.3 database

source $::env(PROJECT_ROOT)/flow/scripts/setup.tcl
source $::env(PROJECT_ROOT)/flow/scripts/kit_rules.tcl
source $::env(PROJECT_ROOT)/eco/scripts/trunk_nets.tcl
package require json

read_db $::env(START_DIR)/final.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build_dir/reports
set log [open $build_dir/reports/canceller_edit.log w]

proc note {text} {
  puts $text
  puts $::log $text
}

proc um {value} {
  return [format %.2f [expr {$value / double($::dbu)}]]
}

# Read the derived change
# The change adds gates and rewires register inputs. A new register would
# need a clock leaf and a scan position, which this edit does not make.
set file [open $::env(CANCELLER_CHANGE)]
set change [json::json2dict [read $file]]
close $file
set new_cells [dict get $change new_cells]
set rewired [dict get $change rewired]
note "Change: [dict size [dict get $change new_registers]] registers, [dict size $new_cells] cells, [llength $rewired] rewired pins"
if {[dict size [dict get $change new_registers]]} {
  utl::error FLW 140 "The change adds registers, which this edit does not place"
}
if {![llength $rewired]} {
  utl::error FLW 141 "The change rewires no pin"
}

# Read the neighbour nets that an earlier attempt's markers named
# They are routed again with the change, so that the router can make room.
set neighbours {}
if {[file exists $::env(CANCELLER_NEIGHBOURS)]} {
  set file [open $::env(CANCELLER_NEIGHBOURS)]
  set neighbours [lsort -unique [split [string trim [read $file]] "\n"]]
  close $file
}

# Find a cell of the start design by name
# The database keeps the brackets of bus names escaped.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc start_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 142 "The change names $name, which the start design lacks"
  }
  return $inst
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Trace a net back through buffers to the pin that drives the signal
proc signal_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list port [$net getName]]
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [list [$inst getName] [[$driver getMTerm] getName]]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Nets of each signal's buffer tree, by the pin that drives the signal
set fanout_limit 8
set copies [dict create]
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  dict lappend copies [signal_root $net] $net
}

# Net of a signal's buffer tree with a free fanout slot nearest to a point
# A new gate reads an existing signal from the copy of it that runs closest,
# so that no net goes over the kit's fanout limit.
proc nearest_copy {net x y} {
  global copies fanout_limit
  set root [signal_root $net]
  set best NULL
  set best_distance -1
  foreach candidate [dict get $copies $root] {
    set sinks [expr {[llength [$candidate getITerms]] - 1}]
    if {$sinks + 1 > $fanout_limit} {
      continue
    }
    foreach iterm [$candidate getITerms] {
      lassign [centre [$iterm getInst]] px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best_distance $distance
        set best $candidate
      }
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 143 "No copy of [$net getName] from $root has a free fanout slot"
  }
  return $best
}

# Signal for a new gate, through a new buffer beside its driver when far
# The flags lie some 500 um from the canceller's enable logic, and a flop or
# small buffer that drives that wire directly goes over the slew limit. A
# copy of the signal with a pin near the gate serves as it is.
set remote_limit [expr {250 * $dbu}]
set remote_buffers [dict create]
set buffer_count 0
proc gate_source {net x y} {
  global remote_limit remote_buffers buffer_count db block fanout_limit target_x target_y touched added_cells
  set copy [nearest_copy $net $x $y]
  set distance -1
  foreach iterm [$copy getITerms] {
    lassign [centre [$iterm getInst]] px py
    if {$distance < 0 || abs($px - $x) + abs($py - $y) < $distance} {
      set distance [expr {abs($px - $x) + abs($py - $y)}]
    }
  }
  if {$distance <= $remote_limit} {
    return $copy
  }
  lassign [centre [[$copy getFirstOutput] getInst]] driver_x driver_y
  set root [signal_root $net]
  if {[dict exists $remote_buffers $root]} {
    set output [dict get $remote_buffers $root]
    if {[llength [$output getITerms]] - 1 < $fanout_limit} {
      return $output
    }
  }
  set path [file dirname [$net getName]]
  set name "$path/canceller_eco_buffer[incr buffer_count]"
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] $name]
  set output [odb::dbNet_create $block ${name}_out]
  [$buffer findITerm X] connect $output
  set input [nearest_copy $net $driver_x $driver_y]
  [$buffer findITerm A] connect $input
  lappend touched [$input getName] [$output getName]
  lappend added_cells "$name (sg13g2_buf_8)"
  set gate_target [list $target_x $target_y]
  lassign [centre [[$input getFirstOutput] getInst]] target_x target_y
  region_wires
  place_over_fill $buffer
  lassign $gate_target target_x target_y
  note "Buffer $name drives [$net getName] from [$input getName] to gates farther than [um $remote_limit] um"
  dict set remote_buffers $root $output
  return $output
}

# Net of the start design that a source of the change names
proc start_net {source} {
  if {[dict exists $source register]} {
    set iterm [[start_inst [dict get $source register]] findITerm [dict get $source pin]]
    set net [$iterm getNet]
  } else {
    set net [$::block findNet [db_name [dict get $source net]]]
  }
  if {$net eq "NULL"} {
    utl::error FLW 144 "The change reads $source, which has no net in the start design"
  }
  return $net
}

# Find the registers that each new gate serves
# A gate goes beside the registers that its output reaches, so that the wire
# from the signals that it reads stays with their existing drivers. A gate
# that reaches no register goes beside those drivers.
set sinks_of [dict create]
foreach item $rewired {
  set source [dict get $item source]
  if {[dict exists $source cell]} {
    dict lappend sinks_of [dict get $source cell] [dict get $item instance]
  }
}
set changed 1
while {$changed} {
  set changed 0
  dict for {name cell} $new_cells {
    dict for {pin source} [dict get $cell inputs] {
      if {![dict exists $source cell] || ![dict exists $sinks_of $name]} {
        continue
      }
      set feeder [dict get $source cell]
      set known [expr {[dict exists $sinks_of $feeder] ? [dict get $sinks_of $feeder] : {}}]
      set merged [lsort -unique [concat $known [dict get $sinks_of $name]]]
      if {$merged ne [lsort -unique $known]} {
        dict set sinks_of $feeder $merged
        set changed 1
      }
    }
  }
}
proc target_of {name} {
  global new_cells sinks_of
  set anchors {}
  if {[dict exists $sinks_of $name]} {
    foreach register [dict get $sinks_of $name] {
      lappend anchors [centre [start_inst $register]]
    }
  }
  if {![llength $anchors]} {
    dict for {pin source} [dict get $new_cells $name inputs] {
      if {![dict exists $source cell]} {
        set driver [[start_net $source] getFirstOutput]
        if {$driver ne "NULL"} {
          lappend anchors [centre [$driver getInst]]
        }
      }
    }
  }
  if {![llength $anchors]} {
    utl::error FLW 145 "New cell $name reaches no register and reads no existing signal"
  }
  set x 0
  set y 0
  foreach anchor $anchors {
    incr x [lindex $anchor 0]
    incr y [lindex $anchor 1]
  }
  return [list [expr {$x / [llength $anchors]}] [expr {$y / [llength $anchors]}]]
}

# Create the new gates with their output nets
# New gates take the synthesis name with a prefix, since synthesis reused the
# numbers of released cells.
set touched {}
set added_cells {}
set new_insts [dict create]
set output_nets [dict create]
dict for {name cell} $new_cells {
  set leaf [file tail $name]
  set path [file dirname $name]
  set inst_name "$path/canceller_eco$leaf"
  set master [$db findMaster [dict get $cell type]]
  if {$master eq "NULL" || [$block findInst $inst_name] ne "NULL"} {
    utl::error FLW 146 "Cannot create $inst_name of [dict get $cell type]"
  }
  set inst [odb::dbInst_create $block $master $inst_name]
  set net_name "$path/canceller_eco[file tail [dict get $cell output net]]"
  if {[$block findNet $net_name] ne "NULL"} {
    utl::error FLW 147 "Net $net_name exists already"
  }
  set net [odb::dbNet_create $block $net_name]
  [$inst findITerm [dict get $cell output pin]] connect $net
  dict set new_insts $name $inst
  dict set output_nets $name $net
  lappend touched $net_name
  lappend added_cells "$inst_name ([dict get $cell type])"
}

proc connect_pin {inst pin net} {
  global touched
  [$inst findITerm $pin] connect $net
  lappend touched [$net getName]
  note "Connected [$inst getName]/$pin to [$net getName]"
}

# Place the gates over fill beside what they serve, then connect them
set fill_prefix canceller_eco_fill
source $::env(PROJECT_ROOT)/eco/scripts/place_over_fill.tcl
set frame {}
dict for {name inst} $new_insts {
  lassign [target_of $name] target_x target_y
  note "Target of $name: ([um $target_x], [um $target_y]) um"
  region_wires
  place_over_fill $inst
  dict for {pin source} [dict get $new_cells $name inputs] {
    if {[dict exists $source cell]} {
      connect_pin $inst $pin [dict get $output_nets [dict get $source cell]]
    } else {
      lassign [centre $inst] x y
      connect_pin $inst $pin [gate_source [start_net $source] $x $y]
    }
  }
  set box [$inst getBBox]
  if {![llength $frame]} {
    set frame [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set frame [list [expr {min([lindex $frame 0], [$box xMin])}] [expr {min([lindex $frame 1], [$box yMin])}] \
    [expr {max([lindex $frame 2], [$box xMax])}] [expr {max([lindex $frame 3], [$box yMax])}]]
}

# Rewire the register inputs whose function changes
foreach item $rewired {
  set inst [start_inst [dict get $item instance]]
  set iterm [$inst findITerm [dict get $item pin]]
  set old [$iterm getNet]
  lappend touched [$old getName]
  $iterm disconnect
  set source [dict get $item source]
  if {[dict exists $source cell]} {
    connect_pin $inst [dict get $item pin] [dict get $output_nets [dict get $source cell]]
  } else {
    lassign [centre $inst] x y
    connect_pin $inst [dict get $item pin] [gate_source [start_net $source] $x $y]
  }
  note "Rewired [$inst getName]/[dict get $item pin], which read [$old getName]"
}

# Take the wire off every old input net that lost its last load
# The gate that drives such a net stays in place without a load, since the
# ECO removes no cell, and the net needs no route.
set unloaded {}
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]] && [$net getFirstOutput] ne "NULL"} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend unloaded $name
    set driver [$net getFirstOutput]
    note "Net $name lost its last load: wire removed, [[$driver getInst] getName] ([[[$driver getInst] getMaster] getName]) stays without a load"
  }
}
set touched [lmap name $touched {expr {$name in $unloaded ? [continue] : $name}}]

# Tie the supply pins of the new cells and fill
global_connect
foreach inst [$block getInsts] {
  if {[string match *canceller_eco* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        utl::error FLW 148 "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}

# Check the fanout of every touched net, and that every one is driven
set touched [lsort -unique $touched]
foreach name $touched {
  set net [$block findNet $name]
  set sinks [expr {[llength [$net getITerms]] - 1}]
  if {$sinks > $fanout_limit} {
    utl::error FLW 149 "Net $name drives $sinks pins, over the fanout limit of $fanout_limit"
  }
  if {[$net getFirstOutput] eq "NULL" && ![llength [$net getBTerms]]} {
    utl::error FLW 150 "Net $name has no driver"
  }
}

# Route the neighbours again too, but never a clock trunk
# A clock leaf net, which drives registers and no tree cell, may be rerouted:
# its connections stay, and the route keeps out of the trunks' double
# spacing. A held leaf wire that an ECO net passed too closely could
# otherwise never move, and the same marker came back in every attempt.
foreach name $neighbours {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 151 "Neighbour net $name is missing"
  }
  set trunk 0
  if {[$net getSigType] eq "CLOCK"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [clock_tree_pin $iterm]} {
        set trunk 1
      }
    }
  }
  if {$trunk} {
    note "Clock trunk net $name stays as released"
    continue
  }
  if {$name ni $touched} {
    note "Neighbour net $name is routed again"
    lappend touched $name
  }
}

# Keep the chain report, which the change leaves as it is
file copy -force $::env(SCAN_CHAIN_START) $build_dir/scan_chains.txt

# Frame the pictures on the new cells
set margin [expr {12 * $dbu}]
set file [open $build_dir/reports/canceller_frame.txt w]
puts $file [lmap value [list [expr {[lindex $frame 0] - $margin}] [expr {[lindex $frame 1] - $margin}] \
  [expr {[lindex $frame 2] + $margin}] [expr {[lindex $frame 3] + $margin}]] {um $value}]
close $file

# Log the change
note "Cells added: [llength $added_cells], removed: 0, moved: 0"
foreach name $added_cells {
  note "  $name"
}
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
