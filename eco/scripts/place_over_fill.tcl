# Placement of new cells over fill

# The caller sets target_x and target_y, and defines note, um and fill_prefix.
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
      set name "${::fill_prefix}_[incr fill_count]"
      set fill [odb::dbInst_create $block $master $name]
      $fill setOrient [$row getOrient]
      $fill setLocation $gx0 [$box yMin]
      $fill setPlacementStatus FIRM
      lappend added_fill $name
      incr gx0 [$master getWidth]
    }
  }
}
