# Placement picture by unit

set script_dir [file dirname [file normalize [info script]]]
foreach name {UNIT_DB UNIT_IMAGE PYTHON_EXE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: unit image: $name is not set"
    exit 1
  }
}
set unit_db $::env(UNIT_DB)
set image $::env(UNIT_IMAGE)
set dump [expr {[info exists ::env(UNIT_DUMP)] ? $::env(UNIT_DUMP) : "[file rootname $image].txt"}]
set units {u_predistorter u_canceller u_engine u_capture u_regport}

# Read the database
if {![file isfile $unit_db] || [catch {read_db $unit_db} error]} {
  puts "FAIL: unit image: cannot read $unit_db"
  exit 1
}
set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
puts "Units of $unit_db"

proc microns {box} {
  return [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / $::dbu}] [expr {[$box yMin] / $::dbu}] \
    [expr {[$box xMax] / $::dbu}] [expr {[$box yMax] / $::dbu}]]
}

# Find the inner corner of the L
# It is the one vertex of the core polygon that lies off the bounding box.
set core [$block getCoreAreaPolygon]
set core_box [$core getEnclosingRect]
set core_points {}
set notch_x ""
set points [$core getPoints]
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  set x [$point x]
  set y [$point y]
  lappend core_points [format "%.3f %.3f" [expr {$x / $dbu}] [expr {$y / $dbu}]]
  if {$x != [$core_box xMin] && $x != [$core_box xMax] && $y != [$core_box yMin] && $y != [$core_box yMax]} {
    set notch_x [expr {$x / $dbu}]
    set notch_y [expr {$y / $dbu}]
  }
}
if {$notch_x eq ""} {
  puts "FAIL: unit image: the core of $unit_db is not an L"
  exit 1
}

# Sort every instance into a unit, grey or fill
set out [open $dump w]
puts $out "source [file tail $unit_db]"
puts $out "die [microns [$block getDieArea]]"
puts $out "core [join $core_points { }]"
puts $out "corner $notch_x $notch_y"
set xs [dict create]
set ys [dict create]
set srams {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  set master [$inst getMaster]
  set name [$inst getName]
  set box [$inst getBBox]
  set unit [lindex [split $name /] 0]
  if {[$master isBlock]} {
    set wrapper [lindex [split $name /] 1]
    puts $out "sram $wrapper $unit [microns $box]"
    lappend srams $wrapper $unit [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    continue
  }
  if {[$master getType] eq "CORE_SPACER" || [regexp {_(fill|decap|tap)} [$master getName]]} {
    set class fill
  } elseif {$unit ni $units || [string match sg13g2_tie* [$master getName]]} {
    set class other
  } else {
    set class $unit
    dict lappend xs $unit [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    dict lappend ys $unit [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  puts $out "cell $class [microns $box]"
}

# Collect pins by group
proc pin_group {name} {
  foreach {pattern group} {rx_* rx itp_out_* itp_out itp_in_* itp_in dac_* dac obs_* obs reg_* reg \
      clk_* clk/rst rst_* clk/rst scan_* scan} {
    if {[string match $pattern $name]} {
      return $group
    }
  }
  return ""
}
set pins [dict create]
foreach bterm [$block getBTerms] {
  set group [pin_group [$bterm getName]]
  if {$group eq ""} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    puts $out [format "pin %s %s %.3f %.3f" $group [$bterm getName] $x $y]
    dict lappend pins $group $x $y
  }
}
close $out

# Report centroid and spread of each unit
# The radii hold half and 95% of a unit's cells around its centroid. The
# shares split the core at the inner corner into the north arm (N), the
# south-west quarter (SW) and the east arm (E).
proc percentile {sorted fraction} {
  return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}
puts [format "Inner corner of the L at (%.1f, %.1f) um" $notch_x $notch_y]
puts [format "%-15s %6s %8s %8s %7s %7s %15s %15s %6s %6s %5s %5s %5s" unit cells x y sigma_x sigma_y \
  "x 5-95%" "y 5-95%" r50 r95 N SW E]
foreach unit $units {
  if {![dict exists $xs $unit]} {
    puts "FAIL: unit image: no placed cells in $unit"
    exit 1
  }
  set unit_xs [dict get $xs $unit]
  set unit_ys [dict get $ys $unit]
  set count [llength $unit_xs]
  set mean_x [expr {[tcl::mathop::+ {*}$unit_xs] / $count}]
  set mean_y [expr {[tcl::mathop::+ {*}$unit_ys] / $count}]
  set var_x 0.0
  set var_y 0.0
  set radii {}
  set shares [dict create N 0 SW 0 E 0]
  foreach x $unit_xs y $unit_ys {
    set var_x [expr {$var_x + ($x - $mean_x) ** 2}]
    set var_y [expr {$var_y + ($y - $mean_y) ** 2}]
    lappend radii [expr {hypot($x - $mean_x, $y - $mean_y)}]
    if {$y >= $notch_y} {
      dict incr shares N
    } elseif {$x < $notch_x} {
      dict incr shares SW
    } else {
      dict incr shares E
    }
  }
  set sorted_x [lsort -real $unit_xs]
  set sorted_y [lsort -real $unit_ys]
  set radii [lsort -real $radii]
  puts [format "%-15s %6d %8.1f %8.1f %7.1f %7.1f %7.1f-%-7.1f %7.1f-%-7.1f %6.1f %6.1f %4.0f%% %4.0f%% %4.0f%%" \
    $unit $count $mean_x $mean_y [expr {sqrt($var_x / $count)}] [expr {sqrt($var_y / $count)}] \
    [percentile $sorted_x 0.05] [percentile $sorted_x 0.95] [percentile $sorted_y 0.05] [percentile $sorted_y 0.95] \
    [percentile $radii 0.5] [percentile $radii 0.95] \
    [expr {100.0 * [dict get $shares N] / $count}] [expr {100.0 * [dict get $shares SW] / $count}] \
    [expr {100.0 * [dict get $shares E] / $count}]]
  dict set centroids $unit [list $mean_x $mean_y]
}

# Report SRAMs and pin groups against the centroids
puts [format "%-8s %-15s %8s %8s %10s" SRAM unit x y "to unit"]
foreach {wrapper unit x y} $srams {
  lassign [dict get $centroids $unit] mean_x mean_y
  puts [format "%-8s %-15s %8.1f %8.1f %10.1f" $wrapper $unit $x $y [expr {hypot($x - $mean_x, $y - $mean_y)}]]
}
puts [format "%-8s %5s %8s %8s %17s %17s" pins count x y "x range" "y range"]
dict for {group points} $pins {
  set pin_xs {}
  set pin_ys {}
  foreach {x y} $points {
    lappend pin_xs $x
    lappend pin_ys $y
  }
  set count [llength $pin_xs]
  puts [format "%-8s %5d %8.1f %8.1f %8.1f-%-8.1f %8.1f-%.1f" $group $count \
    [expr {[tcl::mathop::+ {*}$pin_xs] / $count}] [expr {[tcl::mathop::+ {*}$pin_ys] / $count}] \
    [tcl::mathfunc::min {*}$pin_xs] [tcl::mathfunc::max {*}$pin_xs] \
    [tcl::mathfunc::min {*}$pin_ys] [tcl::mathfunc::max {*}$pin_ys]]
}

# Draw the picture from the dump
puts "Drawing $image"
if {[catch {exec $::env(PYTHON_EXE) $script_dir/unit_image.py $dump $image 2>@1} output]} {
  puts $output
  puts "FAIL: unit image: drawing failed"
  exit 1
}
puts $output
