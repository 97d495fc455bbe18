# Classes of the worst setup paths

# Run the body under catch so that a script error still ends in a FAIL line
if {![info exists ::path_classes_body]} {
  set ::path_classes_body 1
  if {[catch {source [info script]} error]} {
    puts $::errorInfo
    puts "FAIL: path classes: $error"
    exit 1
  }
  exit 0
}

set path_count [expr {[info exists ::env(CLASS_COUNT)] ? $::env(CLASS_COUNT) : 20}]
set corner_radius 100.0
set far_net 300.0

proc fail_now {message} {
  puts "FAIL: path classes: $message"
  exit 1
}

# Check the inputs
if {![info exists ::env(CLASS_DB)] || $::env(CLASS_DB) eq ""} {
  fail_now "CLASS_DB is not set"
}
set class_db $::env(CLASS_DB)
if {![file isfile $class_db]} {
  fail_now "missing database $class_db"
}
set class_spef [expr {[info exists ::env(CLASS_SPEF)] ? $::env(CLASS_SPEF) : ""}]
if {$class_spef ne "" && ![file isfile $class_spef]} {
  fail_now "missing SPEF $class_spef"
}

# Read the slow corner
set project_root [expr {[info exists ::env(PROJECT_ROOT)] ? $::env(PROJECT_ROOT) : [file dirname [file dirname [file normalize [info script]]]]}]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_name RM_IHPSG13_1P_256x32_c2_bm_bist
define_corners slow
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram_dir/lib/${sram_name}_slow_1p08V_125C.lib
set scene [sta::find_scene slow]

# Read the database
puts "Worst setup paths of $class_db"
if {[catch {read_db $class_db} error]} {
  fail_now "cannot read $class_db: $error"
}
set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

# Propagate clocks once the tree is built
# The CTS buffers are named clkbuf_*, so their presence tells a database with
# a tree from one without. CLASS_CLOCK_TREE overrides the guess.
set clock_tree 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    set clock_tree 1
    break
  }
}
if {[info exists ::env(CLASS_CLOCK_TREE)] && $::env(CLASS_CLOCK_TREE) ne ""} {
  set clock_tree $::env(CLASS_CLOCK_TREE)
}
set ::clock_tree_built $clock_tree
read_sdc $project_root/flow/sdc/func.sdc
source $platform_dir/setRC.tcl
puts "Clocks: [expr {$clock_tree ? {propagated through the clock tree} : {ideal, no clock tree}}]"

# Annotate parasitics
# A SPEF wins, and a database with global routes and no SPEF takes its guides.
if {$class_spef ne ""} {
  puts "Parasitics from $class_spef at the slow corner"
  if {[catch {read_spef -corner slow $class_spef} error]} {
    fail_now "cannot read $class_spef: $error"
  }

  # Reject a SPEF written for another database
  # A few hundred drivers (ties and open outputs) have no parasitics even in a
  # matching SPEF, while a foreign one leaves nets partly annotated.
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail_now "no parasitic annotation summary"
  }
  set net_count [llength [$block getNets]]
  puts "Drivers without parasitics: $unannotated unannotated, $partial partly annotated, of $net_count nets"
  if {$partial > 0 || $unannotated > 0.02 * $net_count} {
    fail_now "$class_spef does not match $class_db"
  }
} else {
  set guided 0
  foreach net [$block getNets] {
    if {[llength [$net getGuides]]} {
      set guided 1
      break
    }
  }
  if {!$guided} {
    fail_now "$class_db has no global routes, so CLASS_SPEF is needed"
  }
  puts "Parasitics estimated from the global routes"
  estimate_parasitics -global_routing
}
puts [format "Setup at slow: WNS %.3f ns, TNS %.3f ns" [sta::worst_slack -max -corner slow] \
  [sta::total_negative_slack -max -corner slow]]

# Find the inner corner of the L
set core [$block getCoreAreaPolygon]
set core_box [$core getEnclosingRect]
set points [$core getPoints]
set corner_x ""
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  if {[$point x] != [$core_box xMin] && [$point x] != [$core_box xMax]
      && [$point y] != [$core_box yMin] && [$point y] != [$core_box yMax]} {
    set corner_x [expr {[$point x] / $dbu}]
    set corner_y [expr {[$point y] / $dbu}]
  }
}
if {$corner_x eq ""} {
  fail_now "the core of $class_db is not an L"
}
puts [format "Inner corner of the L at (%.1f, %.1f) um" $corner_x $corner_y]

# Collect the worst paths, one per endpoint
# Each path group gives its own worst paths, so an endpoint can come twice.
# Asking twice as many per group leaves enough after the repeats are dropped.
# The report comes first because a later search frees the path ends.
set search [list -path_delay max -corner slow -group_path_count [expr {2 * $path_count}] \
  -endpoint_path_count 1 -sort_by_slack]
sta::redirect_string_begin
report_checks {*}$search -format full -fields {input_pin net} -digits 4
set report [sta::redirect_string_end]
set path_ends [find_timing_paths {*}$search]
set blocks [regexp -all -inline -indices {Startpoint: } $report]
if {[llength $blocks] != [llength $path_ends]} {
  fail_now "[llength $blocks] reported paths against [llength $path_ends] path ends"
}

proc point_of {object} {
  if {[$object getObjectType] eq "dbBTermObj"} {
    set box [[lindex [$object getBPins] 0] getBBox]
  } else {
    set box [$object getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc arm_of {x y} {
  if {$x < $::corner_x} {
    return [expr {$y < $::corner_y ? "SW" : "N"}]
  }
  if {$y < $::corner_y} {
    return E
  }
  return [expr {$x - $::corner_x < $y - $::corner_y ? "N" : "E"}]
}

proc pin_group {name} {
  foreach {pattern group} {rx_* rx itp_out_* itp_out itp_in_* itp_in dac_* dac obs_* obs reg_* reg \
      clk_* clk/rst rst_* clk/rst scan_* scan} {
    if {[string match $pattern $name]} {
      return $group
    }
  }
  return $name
}

# Unit and kind of a start or end pin
proc describe {object side} {
  if {[$object getObjectType] eq "dbBTermObj"} {
    return [list [pin_group [$object getName]] port]
  }
  set inst [$object getInst]
  set master [$inst getMaster]
  set unit [lindex [split [$inst getName] /] 0]
  if {$unit eq [$inst getName]} {
    set unit top
  }
  set pin [[$object getMTerm] getName]
  if {[$master isBlock]} {
    set kind SRAM
  } elseif {[regexp {^sg13g2_s?lgcp} [$master getName]]} {
    set kind [expr {$side eq "end" && $pin eq "GATE" ? "gate enable" : "clock gate"}]
  } elseif {$side eq "end" && $pin in {RESET_B SET_B}} {
    set kind "register reset"
  } else {
    set kind register
  }
  return [list $unit $kind]
}

# Half perimeter of a net's pins, and its routed length where it has wires
proc net_length {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [point_of $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    lassign [point_of $bterm] x y
    lappend xs $x
    lappend ys $y
  }
  set bbox [expr {[llength $xs] < 2 ? 0.0 : [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return [list $bbox ""]
  }

  # Sum the wire segments less their width, leaving out vias
  set routed 0
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {![$shape isVia]} {
        set dx [expr {[$shape xMax] - [$shape xMin]}]
        set dy [expr {[$shape yMax] - [$shape yMin]}]
        incr routed [expr {max($dx, $dy) - min($dx, $dy)}]
      }
    }
  }
  return [list $bbox [expr {$routed / $::dbu}]]
}

# Distance from the inner corner to a straight segment
proc corner_distance {x0 y0 x1 y1} {
  set dx [expr {$x1 - $x0}]
  set dy [expr {$y1 - $y0}]
  set span [expr {$dx * $dx + $dy * $dy}]
  set t [expr {$span == 0 ? 0.0 : (($::corner_x - $x0) * $dx + ($::corner_y - $y0) * $dy) / $span}]
  set t [expr {min(1.0, max(0.0, $t))}]
  return [expr {hypot($x0 + $t * $dx - $::corner_x, $y0 + $t * $dy - $::corner_y)}]
}

# Walk each path through its report lines
# A net delay holds only the RC of the wire past the driver. The wire's
# capacitance slows the driver itself, which counts as cell delay, so the
# wire share of the capacitance driven along the path is kept as well.
set rows {}
set seen [dict create]
set unparsed {}
foreach path_end $path_ends range $blocks {
  if {[llength $rows] == $path_count} {
    break
  }
  set end_name [get_full_name [$path_end pin]]
  if {[dict exists $seen $end_name]} {
    continue
  }
  dict set seen $end_name 1
  set pins [dict create]
  foreach pin [[$path_end path] pins] {
    dict set pins [get_full_name $pin] $pin
  }

  set first [lindex $range 0]
  set next [string first "\nStartpoint: " $report [expr {$first + 1}]]
  set text [string range $report $first [expr {$next < 0 ? "end" : $next}]]
  regexp {Path Group: (\S+)} $text -> group
  set arrival_end [string first "data arrival time" $text]
  set lines [split [string range $text [string first "\n----" $text] $arrival_end] "\n"]
  set cell_delay 0.0
  set wire_delay 0.0
  set wire_load 0.0
  set total_load 0.0
  set start ""
  set end ""
  set positions {}
  set longest {0.0 "" "" 0.0}
  foreach line [lrange $lines 1 end-1] {
    if {[regexp {^\s*$} $line] || [regexp {^-+$} $line] || [regexp {^\s+\S+ \(net\)$} $line]
        || [regexp {^\s+-?[0-9.]+\s+-?[0-9.]+\s+(clock \S+ \((rise|fall) edge\)|clock network delay \((ideal|propagated)\))$} $line]
        || [regexp {^\s+-?[0-9.]+\s+-?[0-9.]+ [\^v] input external delay$} $line]} {
      continue
    }
    if {![regexp {^\s+(-?[0-9.]+)\s+-?[0-9.]+ [\^v] (\S+) \((\S+)\)$} $line -> delay name cell]} {
      lappend unparsed "$end_name: $line"
      continue
    }
    if {![dict exists $pins $name]} {
      lappend unparsed "$end_name: $name is not on the path"
      continue
    }
    set pin [dict get $pins $name]
    set object [sta::sta_to_db_pin $pin]
    if {$object eq "NULL" && [$pin is_top_level_port]} {
      set object [$block findBTerm $name]
    }
    lappend positions [point_of $object]
    if {$start eq ""} {
      set start $object
      set start_name $name
      set cell_delay [expr {$cell_delay + $delay}]
    } elseif {$cell eq "out" || ($cell ne "in" && [$pin is_load])} {
      set wire_delay [expr {$wire_delay + $delay}]
      set wire_load [expr {$wire_load + [[$pin net] wire_capacitance $scene max]}]
      set total_load [expr {$total_load + [[$pin net] capacitance $scene max]}]
      set net [$object getNet]
      lassign [net_length $net] bbox routed
      set length [expr {$routed eq "" ? $bbox : $routed}]
      if {$length >= [lindex $longest 0]} {
        set longest [list $length [expr {$routed eq "" ? "bbox" : "routed"}] [$net getName] $delay]
      }
    } else {
      set cell_delay [expr {$cell_delay + $delay}]
    }
    set end $object
  }
  if {$end eq "" || [get_full_name [$path_end pin]] ne $name} {
    lappend unparsed "$end_name: the report of this path ends elsewhere"
    continue
  }

  # Arms, and the closest approach of the path to the inner corner
  set arms {}
  set closest 1e9
  set previous ""
  foreach position $positions {
    lappend arms [arm_of {*}$position]
    if {$previous ne ""} {
      set closest [expr {min($closest, [corner_distance {*}$previous {*}$position])}]
    }
    set previous $position
  }
  if {"N" in $arms && "E" in $arms} {
    set notch around
  } elseif {$closest <= $corner_radius} {
    set notch near
  } else {
    set notch no
  }
  lassign [describe $start start] start_unit start_kind
  lassign [describe $end end] end_unit end_kind
  lappend rows [dict create slack [expr {[$path_end slack] * 1e9}] group $group \
    start_unit $start_unit start_kind $start_kind end_unit $end_unit end_kind $end_kind \
    start_arm [lindex $arms 0] end_arm [lindex $arms end] notch $notch closest $closest \
    cell $cell_delay wire $wire_delay load [expr {$total_load > 0 ? $wire_load / $total_load : 0.0}] \
    longest $longest start_name $start_name end_name $end_name \
    start_point [lindex $positions 0] end_point [lindex $positions end]]
}
if {[llength $unparsed]} {
  foreach line [lrange $unparsed 0 9] {
    puts "  unparsed: $line"
  }
  fail_now "[llength $unparsed] report lines not understood"
}

# Print the table
puts ""
puts [format "%2s %8s %-8s %-15s %-10s %-15s %-14s %-5s %-6s %6s %6s %6s %5s %6s %7s %-6s" \
  # slack group "start unit" "start kind" "end unit" "end kind" arms notch corner cell wire wire% wireC% net_um from]
set index 0
foreach row $rows {
  incr index
  dict with row {
    set total [expr {$cell + $wire}]
    puts [format "%2d %8.3f %-8s %-15s %-10s %-15s %-14s %-5s %-6s %6.0f %6.3f %6.3f %4.0f%% %5.0f%% %7.1f %-6s" \
      $index $slack $group $start_unit $start_kind $end_unit $end_kind "$start_arm-$end_arm" $notch $closest \
      $cell $wire [expr {$total > 0 ? 100.0 * $wire / $total : 0.0}] [expr {100.0 * $load}] \
      [lindex $longest 0] [lindex $longest 1]]
  }
}
puts ""
puts [format "%2s %-50s %-13s %-50s %-13s %s" # start at end at "longest net (delay)"]
set index 0
foreach row $rows {
  incr index
  dict with row {
    puts [format "%2d %-50s %6.0f %6.0f %-50s %6.0f %6.0f %s (%.3f ns)" $index $start_name {*}$start_point \
      $end_name {*}$end_point [lindex $longest 2] [lindex $longest 3]]
  }
}

# Count the classes
proc count_by {title key_script} {
  set counts [dict create]
  foreach row $::rows {
    dict incr counts [uplevel #0 [list apply [list row $key_script] $row]]
  }
  puts "$title:"
  foreach key [lsort [dict keys $counts]] {
    puts [format "  %-44s %3d" $key [dict get $counts $key]]
  }
}
puts ""
puts "Classes of the $path_count worst setup paths at slow"
count_by "Units" {return "[dict get $row start_unit] -> [dict get $row end_unit]"}
count_by "Kinds" {return "[dict get $row start_kind] -> [dict get $row end_kind]"}
count_by "Notch corner (around: visits both arms, near: within ${::corner_radius} um)" {return [dict get $row notch]}
count_by "Wire share of the data path delay" {
  set share [expr {[dict get $row wire] / max(1e-9, [dict get $row cell] + [dict get $row wire])}]
  if {$share < 0.1} {
    return "under 10%"
  } elseif {$share < 0.25} {
    return "10% to 25%"
  } elseif {$share < 0.5} {
    return "25% to 50%"
  }
  return "50% or more"
}
count_by "Wire share of the capacitance the path drives" {
  set share [dict get $row load]
  if {$share < 0.25} {
    return "under 25%"
  } elseif {$share < 0.5} {
    return "25% to 50%"
  }
  return "50% or more"
}
count_by "Longest net" {
  set length [lindex [dict get $row longest] 0]
  if {$length < 100.0} {
    return "under 100 um"
  } elseif {$length < $::far_net} {
    return "100 to $::far_net um"
  }
  return "$::far_net um or more"
}

if {[llength $rows] < $path_count} {
  fail_now "[llength $rows] distinct endpoints found, $path_count requested"
}
puts "PASS: path classes: $path_count worst setup paths of [file tail $class_db] classed"
