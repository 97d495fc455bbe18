# Utilization of the L-shaped core

set build_dir $::env(BUILD_DIR)
set target 0.51
set floorplan_tolerance 0.01
set stages [list \
  floorplan [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$build_dir/floorplan.odb"}] \
  placed [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$build_dir/placed.odb"}] \
  final [expr {[info exists ::env(FINAL_DB)] ? $::env(FINAL_DB) : "$build_dir/final/final.odb"}]]
set failures {}

# Shoelace area of a polygon in database units
proc polygon_area {polygon} {
  set points [$polygon getPoints]
  set count [$points size]
  set twice 0.0
  for {set i 0} {$i < $count} {incr i} {
    set a [$points get $i]
    set b [$points get [expr {($i + 1) % $count}]]
    set twice [expr {$twice + double([$a x]) * [$b y] - double([$b x]) * [$a y]}]
  }
  return [expr {abs($twice) / 2.0}]
}

# Measure one database
# Fill, decap, well taps and end caps are physical-only and do not count.
# Placement padding is a placer setting and is not in the database.
proc measure {stage path} {
  if {![file isfile $path]} {
    lappend ::failures "$stage: missing $path"
    puts "$stage: missing $path"
    return
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} error] || [$db getChip] eq "NULL"} {
    lappend ::failures "$stage: cannot read $path"
    puts "$stage: cannot read $path ($error)"
    odb::dbDatabase_destroy $db
    return
  }
  set block [[$db getChip] getBlock]
  set dbu [[$db getTech] getDbUnitsPerMicron]
  set scale [expr {1.0 / ($dbu * $dbu)}]
  set cell_area 0.0
  set sram_area 0.0
  set skipped_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] * $scale}]
    set type [$master getType]
    if {[$master isBlock]} {
      set sram_area [expr {$sram_area + $area}]
    } elseif {$type in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
              || [regexp {_(fill|decap|tap)} [$master getName]]} {
      set skipped_area [expr {$skipped_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set core_area [expr {[polygon_area [$block getCoreAreaPolygon]] * $scale}]
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] * $scale}]
  }
  odb::dbDatabase_destroy $db
  if {$core_area <= 0.0} {
    lappend ::failures "$stage: no core area"
    puts "$stage: no core area"
    return
  }
  set utilization [expr {($cell_area + $sram_area) / $core_area}]
  puts [format "%-10s %6d cells %10.0f um2, SRAMs %8.0f um2, fill and decap %8.0f um2, core %9.0f um2 (rows %9.0f), utilization %5.1f%%" \
    $stage $cells $cell_area $sram_area $skipped_area $core_area $row_area [expr {100.0 * $utilization}]]
  return $utilization
}

# Report every stage
puts [format "Target at floorplan %.0f%%" [expr {100.0 * $target}]]
set figures [dict create]
foreach {stage path} $stages {
  puts "Reading $stage: $path"
  set figure [measure $stage $path]
  if {$figure ne ""} {
    dict set figures $stage $figure
  }
}

# Compare with the target
if {[dict exists $figures floorplan]} {
  set floorplan [dict get $figures floorplan]
  if {abs($floorplan - $target) > $floorplan_tolerance} {
    lappend failures [format "floorplan at %.1f%%, more than %.0f points from the target" \
      [expr {100.0 * $floorplan}] [expr {100.0 * $floorplan_tolerance}]]
  }
}
foreach stage [dict keys $figures] {
  set figure [dict get $figures $stage]
  puts [format "%-10s %5.1f%%, %+5.1f points against the %.0f%% target" $stage [expr {100.0 * $figure}] \
    [expr {100.0 * ($figure - $target)}] [expr {100.0 * $target}]]
}

if {[llength $failures]} {
  puts "FAIL: utilization: [join $failures {; }]"
  exit 1
}
puts [format "PASS: utilization: final %.1f%% of the L-shaped core" [expr {100.0 * [dict get $figures final]}]]
