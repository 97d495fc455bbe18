# Manufacturability audit of the routed block

set build_dir $::env(BUILD_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set audit_db [expr {[info exists ::env(AUDIT_DB)] ? $::env(AUDIT_DB) : "$build_dir/final/final.odb"}]
set example_count [expr {[info exists ::env(AUDIT_EXAMPLES)] ? $::env(AUDIT_EXAMPLES) : 5}]

proc fail_now {message} {
  puts "FAIL: manufacturability: $message"
  exit 1
}

# Read the design
puts "Auditing $audit_db"
if {![file isfile $audit_db]} {
  fail_now "missing $audit_db"
}
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
if {[catch {read_db $audit_db} error]} {
  fail_now "cannot read $audit_db: $error"
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set metal4 [$tech findLayer Metal4]
set metal5 [$tech findLayer Metal5]
set top_metal2 [$tech findLayer TopMetal2]
if {$metal4 eq "NULL" || $metal5 eq "NULL" || $top_metal2 eq "NULL"} {
  fail_now "the technology lacks Metal4, Metal5 or TopMetal2"
}

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

proc box_text {box} {
  lassign $box x0 y0 x1 y1
  return "([um $x0] [um $y0]) ([um $x1] [um $y1])"
}

# Classify the library cells
# Clock gates are cells whose clock pin both passes combinationally to the
# output and clocks a setup check on another pin.
set buffer_masters {}
set gate_clock_pin [dict create]
set padded_masters {}
foreach cell [get_lib_cells */*] {
  set name [get_name $cell]
  if {[$cell is_buffer] || [$cell is_inverter]} {
    lappend buffer_masters $name
  }
  set combinational_from {}
  set setup_from {}
  set all_combinational 1
  foreach arc_set [$cell timing_arc_sets] {
    set role [$arc_set role]
    if {$role eq "combinational"} {
      lappend combinational_from [[$arc_set from] name]
    } else {
      set all_combinational 0
    }
    if {$role eq "setup"} {
      lappend setup_from [[$arc_set from] name]
    }
  }
  foreach pin $combinational_from {
    if {$pin in $setup_from} {
      dict set gate_clock_pin $name $pin
    }
  }
  set signal_pins 0
  set outputs 0
  foreach pin [get_lib_pins -of_objects $cell] {
    set direction [get_property $pin direction]
    if {$direction in {input output inout tristate bidirect}} {
      incr signal_pins
    }
    if {$direction in {output tristate}} {
      incr outputs
    }
  }
  if {$all_combinational && $outputs && [llength $combinational_from] && $signal_pins >= 5} {
    lappend padded_masters $name
  }
}
set padded_masters [lsort -unique $padded_masters]
puts "Clock buffers and inverters: [llength $buffer_masters], clock gates: [dict keys $gate_clock_pin]"
puts "Padded masters from Liberty: $padded_masters"
if {![llength $buffer_masters] || ![dict size $gate_clock_pin] || ![llength $padded_masters]} {
  fail_now "cell classes could not be read from Liberty"
}

# Find the clock trunk nets
# The clock network is every net reached from clk_core or clk_reg through
# buffers, inverters and clock gates. A trunk net is a net of that network
# that drives at least one buffer, inverter or clock gate whose output drives
# further pins, whatever else it drives. A leaf net drives only register and
# SRAM clock pins and the tree builder's dummy loads, which are inverters with
# their output left open.
set clock_nets [dict create]
set trunk_nets [dict create]
set pending {}
foreach port {clk_core clk_reg} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail_now "no net on port $port"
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
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    set passes [expr {$master in $buffer_masters
      || ([dict exists $gate_clock_pin $master] && [dict get $gate_clock_pin $master] eq $pin)}]
    if {!$passes} {
      continue
    }
    set driven_nets {}
    foreach output [$inst getITerms] {
      set output_net [$output getNet]
      if {[$output isOutputSignal] && $output_net ne "NULL"
          && [$output_net getITermCount] + [$output_net getBTermCount] > 1} {
        lappend driven_nets $output_net
      }
    }
    if {[llength $driven_nets]} {
      dict set trunk_nets [$net getName] $net
      lappend pending {*}$driven_nets
    }
  }
}
puts "Clock nets: [dict size $clock_nets], trunk nets: [dict size $trunk_nets]"
if {![dict size $trunk_nets]} {
  fail_now "no clock trunk net found"
}

# Decode routed shapes
# Each shape is {layer x0 y0 x1 y1 kind}, kind being wire or via.
set via_cache [dict create]
proc via_boxes {via x y} {
  set key [$via getName]
  if {![dict exists $::via_cache $key]} {
    set boxes {}
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getType] eq "ROUTING"} {
        lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set ::via_cache $key $boxes
  }
  set placed {}
  foreach box [dict get $::via_cache $key] {
    lassign $box layer x0 y0 x1 y1
    lappend placed [list $layer [expr {$x0 + $x}] [expr {$y0 + $y}] [expr {$x1 + $x}] [expr {$y1 + $y}] via]
  }
  return $placed
}

proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set point [$path_shape cget -point]
        lappend shapes {*}[via_boxes $via [$point getX] [$point getY]]
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] wire]
      }
    }
  }
  return $shapes
}

proc special_shapes {net} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        lassign [$sbox getViaXY] x y
        lappend shapes {*}[via_boxes $via $x $y]
      } else {
        lappend shapes [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] \
          [$sbox xMax] [$sbox yMax] wire]
      }
    }
  }
  return $shapes
}

# Find the Metal5 straps and the reserved tracks
# Straps are the long horizontal Metal5 special wires. Tracks lie at the
# Metal5 pitch from the die's lower edge. Counting from the first free track
# above each strap, and from the die's edge below the first, every third track
# up to the next strap is reserved, across the whole width. A track is free
# when a minimum-width wire on it keeps the wide spacing to the strap.
set metal5_pitch [$metal5 getPitchY]
if {$metal5_pitch <= 0} {
  set metal5_pitch [$metal5 getPitch]
}
set metal5_half_width [expr {[$metal5 getWidth] / 2}]
set wide_spacing [expr {round(0.24 * $dbu)}]
set clearance [expr {$wide_spacing + $metal5_half_width}]
set strap_intervals {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach shape [special_shapes $net] {
    lassign $shape layer x0 y0 x1 y1 kind
    if {$layer eq "Metal5" && $kind eq "wire" && $x1 - $x0 > 20 * $dbu && $x1 - $x0 > $y1 - $y0} {
      lappend strap_intervals [list $y0 $y1]
    }
  }
}
set straps {}
foreach interval [lsort -integer -index 0 $strap_intervals] {
  lassign $interval low high
  if {[llength $straps] && $low <= [lindex $straps end 1]} {
    lset straps end 1 [expr {max([lindex $straps end 1], $high)}]
  } else {
    lappend straps [list $low $high]
  }
}
if {![llength $straps]} {
  fail_now "no Metal5 strap found among the special wires"
}
set bounds [concat [list [list 0 0]] $straps [list [list [$die yMax] [$die yMax]]]]
set reserved [dict create]
for {set i 0} {$i < [llength $bounds] - 1} {incr i} {
  set strap_top [lindex $bounds $i 1]
  set next_bottom [lindex $bounds [expr {$i + 1}] 0]
  set first [expr {$i == 0 ? 0 : ($strap_top + $clearance + $metal5_pitch - 1) / $metal5_pitch}]
  for {set track [expr {$first + 2}]} {1} {incr track 3} {
    set y [expr {$track * $metal5_pitch}]
    if {$y + $clearance > $next_bottom || $y + $metal5_half_width > [$die yMax]} {
      break
    }
    dict set reserved $track $y
  }
}
puts "Metal5 straps: [llength $straps], reserved Metal5 tracks: [dict size $reserved]"
if {![dict size $reserved]} {
  fail_now "no reserved Metal5 track found"
}

# Compare with the tracks that the floorplan blocked
set blocked 0
set unmatched 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $metal5 || [$box xMin] > [$die xMin] || [$box xMax] < [$die xMax]} {
    continue
  }
  incr blocked
  set center [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$center % $metal5_pitch || ![dict exists $reserved [expr {$center / $metal5_pitch}]]} {
    incr unmatched
  }
}
puts "Full-width Metal5 blockages in the database: $blocked, $unmatched of them off the reserved tracks"
if {$blocked != [dict size $reserved] || $unmatched} {
  fail_now "the reserved tracks found here differ from the database's blockages"
}

proc reserved_tracks_hit {y0 y1} {
  set hits {}
  set low [expr {int(floor(double($y0 - $::metal5_half_width) / $::metal5_pitch))}]
  set high [expr {int(ceil(double($y1 + $::metal5_half_width) / $::metal5_pitch))}]
  for {set track $low} {$track <= $high} {incr track} {
    if {![dict exists $::reserved $track]} {
      continue
    }
    set y [dict get $::reserved $track]
    if {$y0 < $y + $::metal5_half_width && $y1 > $y - $::metal5_half_width} {
      lappend hits $track
    }
  }
  return $hits
}

# Collect every shape on Metal4, Metal5 and TopMetal2
# Pins and obstructions of cells count as shapes, and so does metal fill.
set watched {Metal4 Metal5 TopMetal2}
set layer_shapes [dict create Metal4 {} Metal5 {} TopMetal2 {}]
set trunk_lower {}
set wired_nets 0
foreach net [$block getNets] {
  set name [$net getName]
  set shapes [concat [wire_shapes $net] [special_shapes $net]]
  if {[$net getWire] ne "NULL"} {
    incr wired_nets
  }
  set trunk [dict exists $trunk_nets $name]
  foreach shape $shapes {
    set layer [lindex $shape 0]
    if {$layer in $watched} {
      dict lappend layer_shapes $layer [list {*}[lrange $shape 1 5] $name $trunk]
    } elseif {$trunk && [lindex $shape 5] eq "wire"} {
      lappend trunk_lower [list $layer {*}[lrange $shape 1 4] $name]
    }
  }
}
if {!$wired_nets} {
  fail_now "the database holds no routing"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer in $watched} {
        set net [$bterm getNet]
        set owner [expr {$net eq "NULL" ? "pin [$bterm getName]" : [$net getName]}]
        dict lappend layer_shapes $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] pin $owner 0]
      }
    }
  }
}
set master_boxes [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set boxes {}
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL" && [$layer getName] in $watched} {
            lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] pin [$mterm getName]]
          }
        }
      }
    }
    foreach box [$master getObstructions] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] in $watched} {
        lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] obstruction {}]
      }
    }
    if {[llength $boxes]} {
      dict set master_boxes [$master getName] $boxes
    }
  }
}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $master_boxes $master_name]} {
    continue
  }
  set transform [$inst getTransform]
  foreach box [dict get $master_boxes $master_name] {
    lassign $box layer x0 y0 x1 y1 kind pin
    set low [odb::new_Point $x0 $y0]
    set high [odb::new_Point $x1 $y1]
    $transform apply $low
    $transform apply $high
    set owner "[$inst getName] $kind"
    if {$kind eq "pin" && [$inst findITerm $pin] ne "NULL" && [[$inst findITerm $pin] getNet] ne "NULL"} {
      set owner [[[$inst findITerm $pin] getNet] getName]
    }
    dict lappend layer_shapes $layer [list [expr {min([$low x], [$high x])}] [expr {min([$low y], [$high y])}] \
      [expr {max([$low x], [$high x])}] [expr {max([$low y], [$high y])}] $kind $owner 0]
    odb::delete_Point $low
    odb::delete_Point $high
  }
}
foreach fill [$block getFills] {
  set layer [[$fill getTechLayer] getName]
  if {$layer in $watched} {
    set rect [$fill getRect]
    dict lappend layer_shapes $layer [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] fill fill 0]
  }
}
foreach layer $watched {
  puts "Collected [llength [dict get $layer_shapes $layer]] shapes on $layer"
}

# Count trunk segments off Metal4 and Metal5
# Pin access takes a trunk net down to its cells' pins on the lower layers.
# A lower-layer segment that lies within one global-routing cell of a pin of
# its own net is such access, and anything longer counts.
set reach [expr {15 * [[$tech findLayer Metal3] getPitch]}]
set grid [$block getGCellGrid]
if {$grid ne "NULL" && [llength [$grid getGridX]] > 1} {
  set reach [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
}
puts "Pin access reach: [um $reach] um"
set pin_boxes [dict create]
dict for {name net} $trunk_nets {
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  dict set pin_boxes $name $boxes
}
set off_layer {}
foreach segment $trunk_lower {
  lassign $segment layer x0 y0 x1 y1 name
  set access 0
  foreach box [dict get $pin_boxes $name] {
    lassign $box px0 py0 px1 py1
    if {$x0 >= $px0 - $reach && $x1 <= $px1 + $reach && $y0 >= $py0 - $reach && $y1 <= $py1 + $reach} {
      set access 1
      break
    }
  }
  if {!$access} {
    lappend off_layer "$name on $layer [box_text [list $x0 $y0 $x1 $y1]]"
  }
}

# Count trunk segments closer than double spacing
# Trunk wire segments on Metal4 and Metal5 go into 10 um bins, bloated by the
# spacing, and every other net's shape on the layer is held to them. Via pads
# are no segments and keep the ordinary spacing. Each reserved Metal5 track
# counts as a minimum-width wire.
set bin_size [expr {10 * $dbu}]
set trunk_shapes {}
set bins [dict create]
foreach layer {Metal4 Metal5} {
  set required [expr {2 * [[$tech findLayer $layer] getSpacing]}]
  foreach shape [dict get $layer_shapes $layer] {
    lassign $shape x0 y0 x1 y1 kind owner trunk
    if {!$trunk || $kind ne "wire"} {
      continue
    }
    set index [llength $trunk_shapes]
    lappend trunk_shapes [list $layer $x0 $y0 $x1 $y1 $owner $required]
    for {set bx [expr {($x0 - $required) / $bin_size}]} {$bx <= ($x1 + $required) / $bin_size} {incr bx} {
      for {set by [expr {($y0 - $required) / $bin_size}]} {$by <= ($y1 + $required) / $bin_size} {incr by} {
        dict lappend bins "$layer $bx $by" $index
      }
    }
  }
}
set crowded [dict create]
foreach layer {Metal4 Metal5} {
  foreach shape [dict get $layer_shapes $layer] {
    lassign $shape x0 y0 x1 y1 kind owner
    set seen {}
    for {set bx [expr {$x0 / $bin_size}]} {$bx <= $x1 / $bin_size} {incr bx} {
      for {set by [expr {$y0 / $bin_size}]} {$by <= $y1 / $bin_size} {incr by} {
        if {![dict exists $bins "$layer $bx $by"]} {
          continue
        }
        foreach index [dict get $bins "$layer $bx $by"] {
          if {[dict exists $crowded $index] || $index in $seen} {
            continue
          }
          lappend seen $index
          lassign [lindex $trunk_shapes $index] - tx0 ty0 tx1 ty1 trunk_owner required
          if {$trunk_owner eq $owner} {
            continue
          }
          set dx [expr {max(0, $x0 - $tx1, $tx0 - $x1)}]
          set dy [expr {max(0, $y0 - $ty1, $ty0 - $y1)}]
          if {$dx * $dx + $dy * $dy < $required * $required} {
            dict set crowded $index "$trunk_owner on $layer [box_text [list $tx0 $ty0 $tx1 $ty1]] near $owner $kind"
          }
        }
      }
    }
  }
}
set index 0
foreach shape $trunk_shapes {
  lassign $shape layer x0 y0 x1 y1 owner required
  if {$layer eq "Metal5" && ![dict exists $crowded $index]} {
    foreach track [reserved_tracks_hit [expr {$y0 - $required}] [expr {$y1 + $required}]] {
      set y [dict get $reserved $track]
      set band [list [expr {$y - $metal5_half_width}] [expr {$y + $metal5_half_width}]]
      set dy [expr {max(0, [lindex $band 0] - $y1, $y0 - [lindex $band 1])}]
      if {$dy < $required} {
        dict set crowded $index "$owner on Metal5 [box_text [list $x0 $y0 $x1 $y1]] near reserved track at [um $y]"
      }
    }
  }
  incr index
}

# Count padded cells with an occupied neighbouring site
# The site beside each side of a padded cell must be empty. Any instance
# there counts, fill included.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rows [dict create]
set macros {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName] [[$inst getMaster] getName]]
  }
}
set padded_count 0
set crowded_padding {}
dict for {y row} $rows {
  set row [lsort -integer -index 0 $row]
  set count [llength $row]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $row $i] x0 x1 name master
    if {$master ni $padded_masters} {
      continue
    }
    incr padded_count
    set neighbours {}
    if {$i > 0 && [lindex $row [expr {$i - 1}] 1] > $x0 - $site_width} {
      lappend neighbours [lindex $row [expr {$i - 1}] 2]
    }
    if {$i + 1 < $count && [lindex $row [expr {$i + 1}] 0] < $x1 + $site_width} {
      lappend neighbours [lindex $row [expr {$i + 1}] 2]
    }
    foreach macro $macros {
      lassign $macro mx0 my0 mx1 my1
      if {$y >= $my0 && $y < $my1 && (($mx1 > $x0 - $site_width && $mx0 < $x0) || ($mx0 < $x1 + $site_width && $mx1 > $x1))} {
        lappend neighbours macro
      }
    }
    if {[llength $neighbours]} {
      lappend crowded_padding "$name ($master) beside [join $neighbours {, }]"
    }
  }
}
puts "Padded cells placed: $padded_count"

# Count shapes on reserved Metal5 tracks and on TopMetal2
# A shape within the minimum spacing of a reserved track's wire would break
# spacing as soon as the chip routes that track, so it counts apart.
set minimum_spacing [$metal5 getSpacing]
set on_reserved {}
set beside_reserved {}
foreach shape [dict get $layer_shapes Metal5] {
  lassign $shape x0 y0 x1 y1 kind owner
  set hits [reserved_tracks_hit $y0 $y1]
  if {[llength $hits]} {
    lappend on_reserved "$owner $kind [box_text [list $x0 $y0 $x1 $y1]] on track at [um [dict get $reserved [lindex $hits 0]]]"
    continue
  }
  set near [reserved_tracks_hit [expr {$y0 - $minimum_spacing + 1}] [expr {$y1 + $minimum_spacing - 1}]]
  if {[llength $near]} {
    lappend beside_reserved "$owner $kind [box_text [list $x0 $y0 $x1 $y1]] beside track at [um [dict get $reserved [lindex $near 0]]]"
  }
}
set on_top_metal2 {}
foreach shape [dict get $layer_shapes TopMetal2] {
  lassign $shape x0 y0 x1 y1 kind owner
  lappend on_top_metal2 "$owner $kind [box_text [list $x0 $y0 $x1 $y1]]"
}

# Report
set failed 0
foreach {title items} [list \
  "Clock trunk segments off Metal4 and Metal5" $off_layer \
  "Clock trunk segments closer than double spacing" [dict values $crowded] \
  "Padded cells with an occupied neighbour site" $crowded_padding \
  "Shapes on reserved Metal5 tracks" $on_reserved \
  "Shapes closer than minimum spacing to reserved Metal5 tracks" $beside_reserved \
  "Shapes on TopMetal2" $on_top_metal2] {
  puts "$title: [llength $items]"
  foreach item [lrange $items 0 [expr {$example_count - 1}]] {
    puts "  $item"
  }
  if {[llength $items]} {
    incr failed
  }
}
if {$failed} {
  fail_now "$failed of 6 counts are not zero"
}
puts "PASS: manufacturability: trunks, padding, reserved tracks and TopMetal2 clean"
