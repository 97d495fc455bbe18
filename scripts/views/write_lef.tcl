# Abstract LEF of the block

set project_root $::env(PROJECT_ROOT)
set views_db $::env(VIEWS_DB)
set lef_path $::env(VIEWS_LEF)

proc fail_now {message} {
  puts "FAIL: abstract: $message"
  exit 1
}

# Read the final database
puts "Writing the abstract of $views_db to $lef_path"
if {![file isfile $views_db]} {
  fail_now "missing $views_db"
}
if {[catch {read_db $views_db} error]} {
  fail_now "cannot read $views_db: $error"
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]
if {$die_x0 != 0 || $die_y0 != 0} {
  fail_now "the die does not start at the origin"
}

proc um {value} {
  set text [format %.3f [expr {$value / double($::dbu)}]]
  return [string trimright [string trimright $text 0] .]
}

proc routing_layers {} {
  set names {}
  foreach layer [$::tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      lappend names [$layer getName]
    }
  }
  return $names
}

# Find the notch
# The notch is the placement blockage in the die's north-east corner that is
# also obstructed on every routing layer. No row may enter it.
set notch {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == $die_x1 && [$box yMax] == $die_y1 && [$box xMin] > $die_x0 && [$box yMin] > $die_y0} {
    set notch [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {![llength $notch]} {
  fail_now "no placement blockage in the die's north-east corner"
}
set notch_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $notch} {
    lappend notch_layers [[$box getTechLayer] getName]
  }
}
foreach name [routing_layers] {
  if {$name ni $notch_layers} {
    fail_now "the notch is not obstructed on $name"
  }
}
lassign $notch notch_x notch_y
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
    fail_now "row [$row getName] enters the notch"
  }
}
puts "Die [um $die_x1] x [um $die_y1] um, notch from ([um $notch_x], [um $notch_y])"

# Cover the L with two rectangles
set outline [list $die_x0 $die_y0 $die_x1 $die_y0 $die_x1 $notch_y $notch_x $notch_y $notch_x $die_y1 $die_x0 $die_y1]
set l_rects [list [list $die_x0 $die_y0 $die_x1 $notch_y] [list $die_x0 $notch_y $notch_x $die_y1]]

# Find the reserved Metal5 tracks
# The floorplan blocks each reserved track with a full-width Metal5
# obstruction of the wire width, centred on the track.
set metal5 [$tech findLayer Metal5]
set reserved {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $metal5 && [$box xMin] <= $die_x0 && [$box xMax] >= $die_x1} {
    lappend reserved [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
set reserved [lsort -integer -unique $reserved]

# Recompute them with the floorplan's own rule
# The proc adds its obstructions to this session's copy, which is never saved.
source $project_root/flow/scripts/kit_rules.tcl
set recomputed [lsort -integer -unique [reserve_metal5_tracks]]
if {$recomputed ne $reserved} {
  fail_now "the database blocks [llength $reserved] Metal5 tracks, the rule reserves [llength $recomputed]"
}
puts "Reserved Metal5 tracks: [llength $reserved], from [um [lindex $reserved 0]] to [um [lindex $reserved end]] um"

# Collect the signal pins
set signal_pins {}
set bterms [dict create]
foreach bterm [$block getBTerms] {
  dict set bterms [$bterm getName] $bterm
}
foreach name [lsort -dictionary [dict keys $bterms]] {
  set bterm [dict get $bterms $name]
  set kind [$bterm getSigType]
  if {$kind in {POWER GROUND}} {
    continue
  }
  set net [$bterm getNet]
  set use [expr {$net ne "NULL" && [$net getSigType] eq "CLOCK" ? "CLOCK" : "SIGNAL"}]
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![llength $shapes]} {
    fail_now "pin [$bterm getName] has no shape"
  }
  lappend signal_pins [list [$bterm getName] [$bterm getIoType] $use $shapes]
}

# Collect the supply straps on TopMetal1
set supply_pins {}
foreach {net_name use} {VDD POWER VSS GROUND} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail_now "no net $net_name"
  }
  set shapes {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal1"} {
        lappend shapes [list TopMetal1 [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  if {![llength $shapes]} {
    fail_now "net $net_name has no strap on TopMetal1"
  }
  lappend supply_pins [list $net_name INOUT $use [lsort -unique $shapes]]
}

# Subtract one rectangle from a list of rectangles
# A wide cut splits off full-height pieces first and a tall cut full-width
# pieces, so a row of pins along an edge leaves one large piece and a strip.
proc subtract {rects cut} {
  lassign $cut cx0 cy0 cx1 cy1
  set wide [expr {$cx1 - $cx0 > $cy1 - $cy0}]
  set result {}
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    if {$cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0} {
      lappend result $rect
      continue
    }
    set ix0 [expr {max($x0, $cx0)}]
    set iy0 [expr {max($y0, $cy0)}]
    set ix1 [expr {min($x1, $cx1)}]
    set iy1 [expr {min($y1, $cy1)}]
    if {$wide} {
      set pieces [list [list $x0 $y0 $ix0 $y1] [list $ix1 $y0 $x1 $y1] \
        [list $ix0 $y0 $ix1 $iy0] [list $ix0 $iy1 $ix1 $y1]]
    } else {
      set pieces [list [list $x0 $y0 $x1 $iy0] [list $x0 $iy1 $x1 $y1] \
        [list $x0 $iy0 $ix0 $iy1] [list $ix1 $iy0 $x1 $iy1]]
    }
    foreach piece $pieces {
      lassign $piece px0 py0 px1 py1
      if {$px1 > $px0 && $py1 > $py0} {
        lappend result $piece
      }
    }
  }
  return $result
}

# Open a moat of minimum spacing around every pin
# A minimum-width wire of the chip that lands on a pin then keeps the spacing
# to the obstruction on either side.
set cuts [dict create]
foreach pin [concat $signal_pins $supply_pins] {
  foreach shape [lindex $pin 3] {
    lassign $shape layer_name x0 y0 x1 y1
    set spacing [[$tech findLayer $layer_name] getSpacing]
    dict lappend cuts $layer_name [list [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] \
      [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]
  }
}

# Keep each reserved track free for a minimum-width wire with full spacing
set track_clearance [expr {[$metal5 getWidth] / 2 + [$metal5 getSpacing]}]
foreach y $reserved {
  dict lappend cuts Metal5 [list $die_x0 [expr {$y - $track_clearance}] $die_x1 [expr {$y + $track_clearance}]]
}

# Obstruct every routing layer but TopMetal2 over the L
set obstructions [dict create]
foreach layer_name [routing_layers] {
  if {$layer_name eq "TopMetal2"} {
    continue
  }
  set rects $l_rects
  if {[dict exists $cuts $layer_name]} {
    foreach cut [dict get $cuts $layer_name] {
      set rects [subtract $rects $cut]
    }
  }
  dict set obstructions $layer_name $rects
  puts "Obstructions on $layer_name: [llength $rects] rectangles"
}
foreach layer_name [dict keys $cuts] {
  if {![dict exists $obstructions $layer_name]} {
    fail_now "a pin lies on $layer_name, which the abstract leaves open"
  }
}

# Write the LEF
proc rect_line {indent rect} {
  lassign $rect x0 y0 x1 y1
  return "[string repeat { } $indent]RECT [um $x0] [um $y0] [um $x1] [um $y1] ;"
}

proc pin_lines {pin} {
  lassign $pin name direction use shapes
  set lines [list "  PIN $name" "    DIRECTION $direction ;" "    USE $use ;" "    PORT"]
  set current {}
  set shapes [lsort -integer -index 2 $shapes]
  set shapes [lsort -integer -index 1 $shapes]
  foreach shape [lsort -index 0 $shapes] {
    set layer_name [lindex $shape 0]
    if {$layer_name ne $current} {
      lappend lines "      LAYER $layer_name ;"
      set current $layer_name
    }
    lappend lines [rect_line 8 [lrange $shape 1 4]]
  }
  lappend lines "    END" "  END $name"
  return $lines
}

set lines [list "VERSION 5.8 ;" "BUSBITCHARS \"\[\]\" ;" "DIVIDERCHAR \"/\" ;" \
  "UNITS" "  DATABASE MICRONS $dbu ;" "END UNITS" "" \
  "MACRO mljet_dpd" "  CLASS BLOCK ;" "  FOREIGN mljet_dpd 0 0 ;" "  ORIGIN 0 0 ;" \
  "  SIZE [um $die_x1] BY [um $die_y1] ;"]
foreach pin [concat $signal_pins $supply_pins] {
  lappend lines {*}[pin_lines $pin]
}
lappend lines "  OBS" "    LAYER OVERLAP ;" "      POLYGON [join [lmap value $outline {um $value}]] ;"
dict for {layer_name rects} $obstructions {
  lappend lines "    LAYER $layer_name ;"
  foreach rect $rects {
    lappend lines [rect_line 6 $rect]
  }
}
lappend lines "  END" "END mljet_dpd" "" "END LIBRARY"

file mkdir [file dirname $lef_path]
set temporary $lef_path.tmp
set file [open $temporary w]
puts $file [join $lines "\n"]
close $file
file rename -force $temporary $lef_path
puts "Abstract written: [llength $signal_pins] signal pins, [llength $supply_pins] supply pins, [llength $lines] lines"
