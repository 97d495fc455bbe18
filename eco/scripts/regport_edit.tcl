# Register port netlist change on the release 1.1 database

source $::env(PROJECT_ROOT)/flow/scripts/setup.tcl
source $::env(PROJECT_ROOT)/flow/scripts/kit_rules.tcl
source $::env(PROJECT_ROOT)/eco/scripts/trunk_nets.tcl
package require json

read_db $::env(START_DIR)/final.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set log [open $build_dir/reports/regport_edit.log w]

proc note {text} {
  puts $text
  puts $::log $text
}

proc um {value} {
  return [format %.2f [expr {$value / double($::dbu)}]]
}

# Nets on which an earlier attempt's route left markers
# The script then takes another tree net, clock leaf or scan position.
set avoid {}
if {[info exists ::env(REGPORT_AVOID)] && [file exists $::env(REGPORT_AVOID)]} {
  set file [open $::env(REGPORT_AVOID)]
  set avoid [split [string trim [read $file]] "\n"]
  close $file
  note "Avoiding nets of earlier markers: [join $avoid {, }]"
}

# Read the derived change
set file [open $::env(REGPORT_CHANGE)]
set change [json::json2dict [read $file]]
close $file
set new_registers [dict get $change new_registers]
set new_cells [dict get $change new_cells]
set rewired [dict get $change rewired]
note "Change: [dict size $new_registers] registers, [dict size $new_cells] cells, [llength $rewired] rewired pins"

# Find a cell of the start design by name
proc start_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 80 "The change names $name, which the start design lacks"
  }
  return $inst
}

# Trace a net back through buffers to the cell that drives the signal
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

# Place the change beside the registers and gates that it reads and drives
set anchors {}
foreach item $rewired {
  lappend anchors [start_inst [dict get $item instance]]
}
dict for {name cell} $new_cells {
  dict for {pin source} [dict get $cell inputs] {
    if {[dict exists $source register]} {
      lappend anchors [start_inst [dict get $source register]]
    }
  }
}
set target_x 0
set target_y 0
foreach inst $anchors {
  set box [$inst getBBox]
  incr target_x [expr {([$box xMin] + [$box xMax]) / 2}]
  incr target_y [expr {([$box yMin] + [$box yMax]) / 2}]
}
set target_x [expr {$target_x / [llength $anchors]}]
set target_y [expr {$target_y / [llength $anchors]}]
note "Target: ([um $target_x], [um $target_y]) um, the centre of [llength $anchors] cells that the change reads or drives"

# Nearest net of a tree with a free fanout slot
# A net of the tree serves when its signal root is the tree's root, so that
# reset and clock sinks join a leaf of the existing tree.
set fanout_limit 8
proc tree_net {root slots} {
  global block target_x target_y fanout_limit avoid
  set best NULL
  set best_distance -1
  foreach net [$block getNets] {
    if {[$net getName] in $avoid} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set sinks [expr {[llength [$net getITerms]] - 1}]
    if {$sinks + $slots > $fanout_limit || $sinks == 0} {
      continue
    }
    set master [[$driver getInst] getMaster]
    if {![string match sg13g2_buf_* [$master getName]] && [list [[$driver getInst] getName] [[$driver getMTerm] getName]] ne $root} {
      continue
    }
    if {[signal_root $net] ne $root} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set box [[$iterm getInst] getBBox]
      set distance [expr {abs([$box xMin] - $target_x) + abs([$box yMin] - $target_y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best_distance $distance
        set best $net
      }
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 81 "No net of the tree from $root has $slots free fanout slots"
  }
  note "Tree net [$best getName] from $root, a sink [um $best_distance] um from the target"
  return $best
}

# Nets of the frozen design named by the change
# The reset root is the internal reset, and the clock is the clk_core tree;
# every other name is a net of the flat design.
set flop_count [dict size $new_registers]
proc named_net {name slots} {
  global block
  if {$name eq "reg_rst_n" || $name eq "core_rst_n"} {
    set reference [expr {$name eq "reg_rst_n" ? {u_regport/u_ack_sync/stage1$_DFF_PN0_} : {u_regport/u_core/u_request_sync/q$_DFF_PN0_}}]
    return [tree_net [signal_root [[[start_inst $reference] findITerm RESET_B] getNet]] $slots]
  }
  if {$name eq "clk_core"} {
    set reference {u_regport/u_core/u_request_sync/q$_DFF_PN0_}
    set leaf [[[start_inst $reference] findITerm CLK] getNet]
    return [tree_net [list [[[$leaf getFirstOutput] getInst] getName] [[[$leaf getFirstOutput] getMTerm] getName]] $slots]
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 82 "The change names net $name, which the start design lacks"
  }
  return $net
}

# Leaf nets of the clk_core tree are driven by one buffer each; a new flop
# joins a leaf beside the target that has room for it, taken from the buffer
# that drives the synchronizer flops of the core.
proc clock_leaf {slots} {
  global block target_x target_y fanout_limit avoid
  set reference [[[start_inst {u_regport/u_core/u_request_sync/q$_DFF_PN0_}] findITerm CLK] getNet]
  set root [signal_root [[[[$reference getFirstOutput] getInst] findITerm A] getNet]]
  set best NULL
  set best_distance -1
  foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]] || [$net getName] in $avoid} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set sinks 0
    set flops 0
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr sinks
      set master [[[$iterm getInst] getMaster] getName]
      if {$master in {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}} {
        incr flops
      } elseif {![string match sg13g2_buf_* $master]} {
        set leaf 0
      }
    }
    if {!$leaf || !$flops || $sinks + $slots > $fanout_limit} {
      continue
    }
    if {[signal_root [[[$driver getInst] findITerm A] getNet]] ne $root} {
      continue
    }
    set box [[$driver getInst] getBBox]
    set distance [expr {abs([$box xMin] - $target_x) + abs([$box yMin] - $target_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 83 "No leaf of the clk_core tree has $slots free slots"
  }
  note "Clock leaf [$best getName] ([expr {[llength [$best getITerms]] - 1}] sinks), its buffer [um $best_distance] um from the target"
  return $best
}

# Create the new cells and registers with their output nets
# New gates take the synthesis name with a prefix, since synthesis reused the
# numbers of released cells; registers keep the RTL's names for equivalence.
set touched {}
set added_cells {}
set new_insts [dict create]
set output_nets [dict create]
proc new_net {name} {
  global block
  set leaf [file tail $name]
  set path [file dirname $name]
  if {[regexp {^_\d+_$} $leaf]} {
    set name "$path/regport_eco$leaf"
  } elseif {[$block findNet $name] ne "NULL"} {
    set name "$path/regport_eco_$leaf"
  }
  if {[$block findNet $name] ne "NULL"} {
    utl::error FLW 84 "Net $name exists already"
  }
  return [odb::dbNet_create $block $name]
}

dict for {name cell} $new_cells {
  set inst_name "[file dirname $name]/regport_eco[file tail $name]"
  set master [$db findMaster [dict get $cell type]]
  if {$master eq "NULL" || [$block findInst $inst_name] ne "NULL"} {
    utl::error FLW 85 "Cannot create $inst_name of [dict get $cell type]"
  }
  set inst [odb::dbInst_create $block $master $inst_name]
  dict set new_insts $name $inst
  set net [new_net [dict get $cell output net]]
  [$inst findITerm [dict get $cell output pin]] connect $net
  dict set output_nets "cell $name" $net
  lappend touched [$net getName]
  lappend added_cells "$inst_name ([dict get $cell type])"
}

# Registers are scan flops, as every flop of the design
set scan_masters {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
dict for {name register} $new_registers {
  set type [dict get $register type]
  if {![dict exists $scan_masters $type]} {
    utl::error FLW 86 "No scan flop for $type"
  }
  set master [$db findMaster [dict get $scan_masters $type]]
  if {[$block findInst $name] ne "NULL"} {
    utl::error FLW 87 "Register $name exists already"
  }
  set inst [odb::dbInst_create $block $master $name]
  dict set new_insts $name $inst
  set net [new_net [dict get $register outputs Q]]
  [$inst findITerm Q] connect $net
  dict set output_nets "register $name" $net
  lappend touched [$net getName]
  lappend added_cells "$name ([$master getName])"
}

# Resolve a source of the change to a net
proc source_net {source slots} {
  global output_nets
  if {[dict exists $source cell]} {
    return [dict get $output_nets "cell [dict get $source cell]"]
  }
  if {[dict exists $source new_register]} {
    return [dict get $output_nets "register [dict get $source new_register]"]
  }
  if {[dict exists $source register]} {
    set inst [start_inst [dict get $source register]]
    return [[$inst findITerm [dict get $source pin]] getNet]
  }
  return [named_net [dict get $source net] $slots]
}

proc connect_pin {inst pin net} {
  global touched
  [$inst findITerm $pin] connect $net
  lappend touched [$net getName]
  note "Connected [$inst getName]/$pin to [$net getName]"
}

# Connect the new gates
dict for {name cell} $new_cells {
  set inst [dict get $new_insts $name]
  dict for {pin source} [dict get $cell inputs] {
    connect_pin $inst $pin [source_net $source 1]
  }
}

# Connect the new registers
# Clock and reset pins of all new registers share one leaf net each.
set clock_net [clock_leaf $flop_count]
set shared [dict create]
dict for {name register} $new_registers {
  set inst [dict get $new_insts $name]
  dict for {pin source} [dict get $register pins] {
    if {$pin eq "CLK"} {
      if {[dict get $source net] ne "clk_core"} {
        utl::error FLW 88 "Register $name is clocked by [dict get $source net], which the script does not place"
      }
      connect_pin $inst $pin $clock_net
    } elseif {[dict exists $source net]} {
      set key [dict get $source net]
      if {![dict exists $shared $key]} {
        dict set shared $key [source_net $source $flop_count]
      }
      connect_pin $inst $pin [dict get $shared $key]
    } else {
      connect_pin $inst $pin [source_net $source 1]
    }
  }
}

# Rewire the pins whose function changes
foreach item $rewired {
  set inst [start_inst [dict get $item instance]]
  set iterm [$inst findITerm [dict get $item pin]]
  set old [$iterm getNet]
  lappend touched [$old getName]
  $iterm disconnect
  connect_pin $inst [dict get $item pin] [source_net [dict get $item source] 1]
  note "Rewired [$inst getName]/[dict get $item pin], which read [$old getName]"
}

# Stitch the new registers into the nearest clk_core chain
# They go in front of the nearest flop on a leaf of the same tree that is no
# synchronizer stage, and take its scan enable.
set chain_before NULL
set best_distance -1
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] ni {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2} || [dict exists $new_insts $name] ||
      [string match *_sync/* $name] || [string match *_reset/* $name]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL" || [signal_root $clock] ne [signal_root $clock_net]} {
    continue
  }
  set scan_source [[$inst findITerm SCD] getNet]
  if {[$scan_source getName] in $avoid} {
    continue
  }
  set driver [$scan_source getFirstOutput]
  if {$driver eq "NULL" || [string match *_sync/* [[$driver getInst] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set distance [expr {abs([$box xMin] - $target_x) + abs([$box yMin] - $target_y)}]
  if {$best_distance < 0 || $distance < $best_distance} {
    set best_distance $distance
    set chain_before $inst
  }
}
if {$chain_before eq "NULL"} {
  utl::error FLW 89 "No clk_core scan flop to stitch in front of"
}
set scan_in_net [[$chain_before findITerm SCD] getNet]
set enable_net [tree_net [signal_root [[$chain_before findITerm SCE] getNet]] $flop_count]
note "Scan: new registers go in front of [$chain_before getName], after the driver of [$scan_in_net getName]"
lappend touched [$scan_in_net getName]
set previous $scan_in_net
set scan_order {}
dict for {name register} $new_registers {
  set inst [dict get $new_insts $name]
  connect_pin $inst SCD $previous
  connect_pin $inst SCE $enable_net
  set previous [$inst findITerm Q]
  set previous [$previous getNet]
  lappend scan_order $name
}
[$chain_before findITerm SCD] disconnect
connect_pin $chain_before SCD $previous

# Write the chain report with the new registers in place
set file [open $::env(SCAN_CHAIN_START)]
set rows [split [string trim [read $file]] "\n"]
close $file
set file [open $build_dir/scan_chains.txt w]
set stitched 0
foreach row $rows {
  set row [split [string trim $row] " "]
  set names [lrange $row 3 end]
  set position [lsearch -exact $names [string map {\\ {}} [$chain_before getName]]]
  if {$position >= 0} {
    set names [linsert $names $position {*}[string map {\\ {}} $scan_order]]
    note "Chain [lindex $row 0]: [llength $names] flops (was [lindex $row 2])"
    incr stitched
  }
  puts $file [join [concat [lrange $row 0 1] [llength $names] $names] " "]
}
close $file
if {$stitched != 1} {
  utl::error FLW 90 "[$chain_before getName] stands in $stitched chains of the chain report"
}

# Sites beside padded cells, which must stay empty
set padded [padded_masters]
proc padded_master {master} {
  return [expr {[$master getName] in $::padded}]
}

# Cells and wiring of other nets on Metal1 and Metal2 near the target
# A new cell goes only where fill alone lies and no such wire crosses it, so
# that the router reaches its pins without moving held wiring.
proc region_cells {} {
  global target_x target_y
  set ::region {}
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    if {abs([$box xMin] - $target_x) < 90000 && abs([$box yMin] - $target_y) < 60000} {
      lappend ::region $inst
    }
  }
}

proc region_wires {} {
  global target_x target_y
  set ::region_wires {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set near 0
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      if {abs([$box xMin] - $target_x) < 200000 && abs([$box yMin] - $target_y) < 200000} {
        set near 1
        break
      }
    }
    if {!$near} {
      continue
    }
    foreach shape [wire_shapes $wire] {
      if {[lindex $shape 0] eq "wire"} {
        set layer [[lindex $shape 1] getName]
      } else {
        set layer [[[lindex $shape 1] getBottomLayer] getName]
      }
      if {$layer in {Metal1 Metal2}} {
        lappend ::region_wires [lrange $shape end-3 end]
      }
    }
  }
}

proc wires_cross {x0 y0 x1 y1} {
  set clearance 240
  foreach box $::region_wires {
    lassign $box wx0 wy0 wx1 wy1
    if {$wx1 > $x0 - $clearance && $wx0 < $x1 + $clearance && $wy1 > $y0 && $wy0 < $y1} {
      return 1
    }
  }
  return 0
}

proc row_cells {row} {
  set box [$row getBBox]
  set cells {}
  foreach inst $::region {
    set ibox [$inst getBBox]
    if {[$ibox yMin] < [$box yMax] && [$ibox yMax] > [$box yMin] && [$ibox xMax] > [$box xMin] && [$ibox xMin] < [$box xMax]} {
      lappend cells [list [$ibox xMin] [$ibox xMax] $inst]
    }
  }
  return [lsort -integer -index 0 $cells]
}

proc is_fill {inst} {
  return [string match sg13g2_fill_* [[$inst getMaster] getName]]
}

set rows [$block getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]
proc find_place {width} {
  global rows site_width target_x target_y
  set best {}
  set best_cost -1
  foreach row $rows {
    set box [$row getBBox]
    set dy [expr {abs([$box yMin] - $target_y)}]
    if {$dy > 50000} {
      continue
    }
    set cells [row_cells $row]
    set x0 [$box xMin]
    for {set x [expr {$target_x - 80000 - ($target_x - 80000 - $x0) % $site_width}]} {$x < $target_x + 80000} {incr x $site_width} {
      set x1 [expr {$x + $width}]
      if {$x < [$box xMin] || $x1 > [$box xMax]} {
        continue
      }
      set cost [expr {abs($x - $target_x) + $dy}]
      if {$best_cost >= 0 && $cost >= $best_cost} {
        continue
      }
      set ok 1
      foreach cell $cells {
        lassign $cell cx0 cx1 inst
        if {$cx1 + $site_width <= $x || $cx0 >= $x1 + $site_width} {
          continue
        }
        set overlaps [expr {$cx1 > $x && $cx0 < $x1}]
        if {$overlaps && ![is_fill $inst]} {
          set ok 0
          break
        }
        if {!$overlaps && [padded_master [$inst getMaster]]} {
          set ok 0
          break
        }
      }
      if {$ok && [wires_cross $x [$box yMin] $x1 [$box yMax]]} {
        set ok 0
      }
      if {$ok} {
        set best [list $row $x]
        set best_cost $cost
      }
    }
  }
  return $best
}

# Place one cell over fill, and fill what is left of the fill that it covers
set fill_masters {}
foreach width {8 4 2 1} {
  lappend fill_masters [$db findMaster sg13g2_fill_$width]
}
set removed_fill {}
set added_fill {}
set fill_count 0
proc place_over_fill {inst} {
  global fill_masters removed_fill added_fill fill_count block
  region_cells
  set width [[$inst getMaster] getWidth]
  set place [find_place $width]
  if {![llength $place]} {
    utl::error FLW 91 "No free place for [$inst getName] near the target"
  }
  lassign $place row x
  set box [$row getBBox]
  set x1 [expr {$x + $width}]
  set gaps {}
  foreach cell [row_cells $row] {
    lassign $cell cx0 cx1 fill
    if {$cx1 <= $x || $cx0 >= $x1} {
      continue
    }
    if {$cx0 < $x} {
      lappend gaps [list $cx0 $x]
    }
    if {$cx1 > $x1} {
      lappend gaps [list $x1 $cx1]
    }
    set fill_name [$fill getName]
    set index [lsearch -exact $added_fill $fill_name]
    if {$index >= 0} {
      set added_fill [lreplace $added_fill $index $index]
    } else {
      lappend removed_fill $fill_name
    }
    odb::dbInst_destroy $fill
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus FIRM
  note "Placed [$inst getName] ([[$inst getMaster] getName]) at ([um $x], [um [$box yMin]]) um, [$row getOrient]"
  foreach gap $gaps {
    lassign $gap gx0 gx1
    while {$gx0 < $gx1} {
      foreach master $fill_masters {
        if {$gx0 + [$master getWidth] <= $gx1} {
          break
        }
      }
      set name "regport_eco_fill_[incr fill_count]"
      set fill [odb::dbInst_create $block $master $name]
      $fill setOrient [$row getOrient]
      $fill setLocation $gx0 [$box yMin]
      $fill setPlacementStatus FIRM
      lappend added_fill $name
      incr gx0 [$master getWidth]
    }
  }
}

# Place the registers first, then the gates
region_wires
dict for {name inst} $new_insts {
  if {[dict exists $new_registers $name]} {
    place_over_fill $inst
  }
}
dict for {name inst} $new_insts {
  if {![dict exists $new_registers $name]} {
    place_over_fill $inst
  }
}

# Tie the supply pins of the new cells and fill
global_connect
foreach inst [$block getInsts] {
  if {[dict exists $new_insts [$inst getName]] || [string match *regport_eco* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        utl::error FLW 92 "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}

# Check the fanout of every touched net
set touched [lsort -unique $touched]
foreach name $touched {
  set net [$block findNet $name]
  set sinks [expr {[llength [$net getITerms]] - 1}]
  if {$sinks > $fanout_limit} {
    utl::error FLW 93 "Net $name drives $sinks pins, over the fanout limit of $fanout_limit"
  }
}

# Frame the pictures on the new cells
set frame {}
dict for {name inst} $new_insts {
  set box [$inst getBBox]
  if {![llength $frame]} {
    set frame [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set frame [list [expr {min([lindex $frame 0], [$box xMin])}] [expr {min([lindex $frame 1], [$box yMin])}] \
    [expr {max([lindex $frame 2], [$box xMax])}] [expr {max([lindex $frame 3], [$box yMax])}]]
}
set margin [expr {12 * $dbu}]
set file [open $build_dir/reports/regport_frame.txt w]
puts $file [lmap value [list [expr {[lindex $frame 0] - $margin}] [expr {[lindex $frame 1] - $margin}] \
  [expr {[lindex $frame 2] + $margin}] [expr {[lindex $frame 3] + $margin}]] {um $value}]
close $file

# Log the change
note "Cells added: [llength $added_cells]"
foreach name $added_cells {
  note "  $name"
}
note "Fill removed: [llength $removed_fill] ([join $removed_fill {, }]), fill added: [llength $added_fill]"
note "Nets to route: [llength $touched]"
foreach name $touched {
  note "  $name"
}
close $log

set file [open $build_dir/regport_nets.txt w]
puts $file [join $touched "\n"]
close $file
write_db $build_dir/regport_edit.odb
write_def $build_dir/regport_edit.def
