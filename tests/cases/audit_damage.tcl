# Planted violations for the manufacturability audit

set source_db $::env(AUDIT_DB)
set out_dir $::env(DAMAGE_DIR)
file mkdir $out_dir

proc open_copy {} {
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $::source_db} error] || [$db getChip] eq "NULL"} {
    puts "Cannot read $::source_db"
    exit 1
  }
  return $db
}

proc add_segment {block net layer x0 y0 x1 y1} {
  set wire [$net getWire]
  set encoder [odb::dbWireEncoder]
  if {$wire eq "NULL"} {
    set wire [odb::dbWire_create $net]
    $encoder begin $wire
  } else {
    $encoder append $wire
  }
  $encoder newPath $layer ROUTED
  $encoder addPoint $x0 $y0
  $encoder addPoint $x1 $y1
  $encoder end
}

proc routed_signal_net {block} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      return $net
    }
  }
  puts "No routed signal net"
  exit 1
}

proc core_center {block} {
  set core [$block getCoreArea]
  return [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}

# Run a clock trunk segment on Metal3
# The port net of clk_core drives the root buffer, so it is a trunk net.
set db [open_copy]
set block [[$db getChip] getBlock]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]
set trunk [[$block findBTerm clk_core] getNet]
lassign [core_center $block] x y
puts "Adding a 20 um Metal3 segment to [$trunk getName] at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])"
add_segment $block $trunk [$tech findLayer Metal3] $x $y [expr {$x + 20 * $dbu}] $y
odb::write_db $db $out_dir/trunk_on_metal3.odb
odb::dbDatabase_destroy $db

# Run a clock trunk segment at single spacing beside a Metal5 strap
set db [open_copy]
set block [[$db getChip] getBlock]
set tech [$db getTech]
set metal5 [$tech findLayer Metal5]
set trunk [[$block findBTerm clk_core] getNet]
set strap {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach sbox [$swire getWires] {
    if {![$sbox isVia] && [$sbox getTechLayer] eq $metal5 && [$sbox getDX] > [$sbox getDY]} {
      set strap $sbox
      break
    }
  }
  if {$strap ne ""} {
    break
  }
}
if {$strap eq ""} {
  puts "No Metal5 strap"
  exit 1
}
set y [expr {[$strap yMax] + [$metal5 getSpacing] + [$metal5 getWidth] / 2}]
set x [expr {([$strap xMin] + [$strap xMax]) / 2}]
puts "Adding a Metal5 segment to [$trunk getName] at single spacing above the strap at [expr {[$strap yMax] / double($dbu)}] um"
add_segment $block $trunk $metal5 $x $y [expr {$x + 10 * $dbu}] $y
odb::write_db $db $out_dir/trunk_crowded.odb
odb::dbDatabase_destroy $db

# Put a fill cell against the right side of a padded cell
# The victim is an and-or-invert cell of five pins whose right site is empty.
set db [open_copy]
set block [[$db getChip] getBlock]
set fill_master [$db findMaster sg13g2_fill_1]
set site_width [$fill_master getWidth]
set row_cells [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set victim NULL
dict for {y cells} $row_cells {
  foreach cell $cells {
    lassign $cell x0 x1 inst
    if {[[$inst getMaster] getName] ne "sg13g2_a22oi_1"} {
      continue
    }
    set free 1
    foreach other $cells {
      if {[lindex $other 0] < $x1 + $site_width && [lindex $other 1] > $x1} {
        set free 0
      }
    }
    if {$free} {
      set victim $inst
      break
    }
  }
  if {$victim ne "NULL"} {
    break
  }
}
if {$victim eq "NULL" || $fill_master eq "NULL"} {
  puts "No sg13g2_a22oi_1 instance with a free right site, or no fill master"
  exit 1
}
set box [$victim getBBox]
set fill [odb::dbInst_create $block $fill_master planted_padding_fill]
$fill setOrient [$victim getOrient]
$fill setLocation [$box xMax] [$box yMin]
$fill setPlacementStatus PLACED
puts "Placing [$fill getName] against [$victim getName]"
odb::write_db $db $out_dir/padded_neighbour.odb
odb::dbDatabase_destroy $db

# Route a signal wire along a reserved Metal5 track
# The floorplan blocks each reserved track with a full-width obstruction.
set db [open_copy]
set block [[$db getChip] getBlock]
set tech [$db getTech]
set metal5 [$tech findLayer Metal5]
set die [$block getDieArea]
lassign [core_center $block] x y
set track_y ""
foreach obstruction [$block getObstructions] {
  set obstruction_box [$obstruction getBBox]
  if {[$obstruction_box getTechLayer] eq $metal5 && [$obstruction_box xMin] <= [$die xMin]
      && [$obstruction_box xMax] >= [$die xMax]} {
    set center [expr {([$obstruction_box yMin] + [$obstruction_box yMax]) / 2}]
    if {$track_y eq "" || abs($center - $y) < abs($track_y - $y)} {
      set track_y $center
    }
  }
}
if {$track_y eq ""} {
  puts "No reserved track blockage"
  exit 1
}
set net [routed_signal_net $block]
puts "Adding a Metal5 segment of [$net getName] on the reserved track at [expr {$track_y / double([$tech getDbUnitsPerMicron])}] um"
add_segment $block $net $metal5 $x $track_y [expr {$x + 5 * [$tech getDbUnitsPerMicron]}] $track_y
odb::write_db $db $out_dir/reserved_track.odb
odb::dbDatabase_destroy $db

# Route a signal wire at half the minimum spacing beside a reserved track
set db [open_copy]
set block [[$db getChip] getBlock]
set tech [$db getTech]
set metal5 [$tech findLayer Metal5]
set net [routed_signal_net $block]
set beside_y [expr {$track_y + [$metal5 getWidth] + [$metal5 getSpacing] / 2}]
puts "Adding a Metal5 segment of [$net getName] beside the reserved track at [expr {$track_y / double([$tech getDbUnitsPerMicron])}] um"
add_segment $block $net $metal5 $x $beside_y [expr {$x + 5 * [$tech getDbUnitsPerMicron]}] $beside_y
odb::write_db $db $out_dir/beside_reserved_track.odb
odb::dbDatabase_destroy $db

# Route a signal wire on TopMetal2
set db [open_copy]
set block [[$db getChip] getBlock]
set tech [$db getTech]
set net [routed_signal_net $block]
lassign [core_center $block] x y
puts "Adding a TopMetal2 segment to [$net getName]"
add_segment $block $net [$tech findLayer TopMetal2] $x $y [expr {$x + 10 * [$tech getDbUnitsPerMicron]}] $y
odb::write_db $db $out_dir/top_metal2.odb
odb::dbDatabase_destroy $db
