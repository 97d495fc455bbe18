# Picture of the region with the most changes of the power-recovery ECO
#
# IMAGE_DB: the database to draw; IMAGE_CHANGES: the change list;
# IMAGE_FRAME: the frame file, which a run on the start database writes (the
# 100 um square, on a 50 um grid, that holds the most removed and resized
# cells) and a run on the ECO database reads, so that both pictures match;
# IMAGE_FILE: the picture. Removed buffers are highlighted in red where they
# still exist, resized cells in yellow.

read_db $::env(IMAGE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set removed {}
set resized {}
set file [open $::env(IMAGE_CHANGES)]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  set fields [split [string trim $line] " "]
  switch [lindex $fields 0] {
    removed { lappend removed [lindex $fields 1] }
    resized { lappend resized [lindex $fields 1] }
    default { puts "FAIL: unparsed line $line"; exit 1 }
  }
}
close $file

if {![file exists $::env(IMAGE_FRAME)]} {
  set step [expr {50 * $dbu}]
  set counts [dict create]
  set found 0
  foreach name [concat $removed $resized] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    incr found
    set box [$inst getBBox]
    set col [expr {([$box xMin] + [$box xMax]) / 2 / $step}]
    set row [expr {([$box yMin] + [$box yMax]) / 2 / $step}]
    # Each cell counts in the four 100 um squares that hold its 50 um tile
    foreach dx {0 -1} {
      foreach dy {0 -1} {
        dict incr counts [list [expr {$col + $dx}] [expr {$row + $dy}]]
      }
    }
  }
  if {!$found} {
    puts "FAIL: no changed cell of the list is in $::env(IMAGE_DB)"
    exit 1
  }
  set best ""
  set best_count -1
  foreach key [lsort [dict keys $counts]] {
    if {[dict get $counts $key] > $best_count} {
      set best $key
      set best_count [dict get $counts $key]
    }
  }
  lassign $best col row
  set frame [list [expr {max(0, $col * 50)}] [expr {max(0, $row * 50)}] [expr {$col * 50 + 100}] [expr {$row * 50 + 100}]]
  set out [open $::env(IMAGE_FRAME) w]
  puts $out $frame
  close $out
  puts "Frame $frame um holds $best_count of $found changed cells"
}
set frame_file [open $::env(IMAGE_FRAME)]
set area [string trim [read $frame_file]]
close $frame_file
puts "Picture over $area um"

set steps [list \
  "gui::set_display_controls {Layers/*} visible true" \
  "gui::set_display_controls {Layers/TopMetal1} visible false" \
  "gui::set_display_controls {Layers/TopVia1} visible false" \
  "gui::set_display_controls {Layers/TopMetal2} visible false" \
  "gui::set_display_controls {Layers/TopVia2} visible false" \
  "gui::set_display_controls {Nets/Power} visible false" \
  "gui::set_display_controls {Nets/Ground} visible false" \
  "gui::set_display_controls {Misc/Scale bar} visible true"]
set shown 0
lassign [lmap value $area {expr {round($value * $dbu)}}] fx0 fy0 fx1 fy1
foreach {names color} [list $removed 0 $resized 5] {
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] >= $fx0 && [$box xMin] <= $fx1 && [$box yMax] >= $fy0 && [$box yMin] <= $fy1} {
      lappend steps "select -type Inst -name {$name} -highlight $color"
      incr shown
    }
  }
}
puts "Highlighted cells: $shown"
lappend steps "save_image -area {$area} -width 900 $::env(IMAGE_FILE)"
gui::show [join $steps "\n"] false
