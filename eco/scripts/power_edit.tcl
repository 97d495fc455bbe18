# Power-recovery ECO of release 1.4: buffer removal and downsizing on a copy
# of the release 1.3 database
#
# No logic function changes and no cell moves: a repair buffer whose routed
# load no longer needs it is removed, and a combinational cell whose paths
# keep slack is given a smaller cell of its kind at the same origin. Registers,
# clock gates, clock buffers, the clock nets, the hold buffers, the port
# buffers and the tie cells keep their cells. The freed sites take fill.
#
# Writes the files that the register port ECO's route and splice stages read
# (regport_edit.odb/.def and regport_nets.txt), so that only the nets of the
# changed cells are routed, with every other net held as special wiring, and
# the lists of the changes in reports/power_changes.txt.
#
# Settings (environment, with the defaults below):
#   POWER_REMOVE_SLACK  setup slack in ns at the slow corner that a buffer's
#                       output must keep before it is removed
#   POWER_HOLD_GUARD    hold slack in ns that a buffer's output must keep
#   POWER_SIZE_SLACK    setup slack in ns that a resized cell's output keeps
#   POWER_TARGET_WNS    setup WNS in ns at the slow corner that the whole
#                       design keeps; resizes on worse paths are undone
#   POWER_MEANS         "remove size", "size" or "remove"
#   POWER_INSTANCES     the sign-off command's per-instance power table of the
#                       start database (power/instances.tsv); with it, only
#                       cells whose internal power in the workload is at least
#                       POWER_MIN_UW are changed
#   POWER_MIN_UW        that floor in microwatts

source $::env(PROJECT_ROOT)/flow/scripts/setup.tcl
source $::env(PROJECT_ROOT)/flow/scripts/kit_rules.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set remove_slack [setting POWER_REMOVE_SLACK 0.30]
set hold_guard [setting POWER_HOLD_GUARD 0.15]
set size_slack [setting POWER_SIZE_SLACK 0.20]
set target_wns [setting POWER_TARGET_WNS 0.14]
set means [setting POWER_MEANS "remove size"]
set hold_target 0.01
set instances [setting POWER_INSTANCES ""]
set min_uw [setting POWER_MIN_UW 0]
puts "Power ECO: means {$means}, remove slack $remove_slack, hold guard $hold_guard, size slack $size_slack,\
  target WNS $target_wns"

set start $::env(START_DIR)
read_db $start/final.odb
set block [ord::get_db_block]
# The resizer's edits report to the global router, which needs its own view
# of the routing: build it as the flow's route stage does. The database's
# wires stay as they are.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-Metal5
global_route -allow_congestion
# Nets that the edits merge or create take the scaled placement estimate;
# every other net keeps the extracted parasitics of the released database.
set_parasitics_model
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $start/final_$corner.spef
}
set ::scan_enable_free 1
set ::clock_tree_built 1
read_constraints func
report_stage_timing power_start
set report_dir $build_dir/reports
file mkdir $report_dir

source $::env(PROJECT_ROOT)/eco/scripts/power_rules.tcl

set initial [dict create]
foreach inst [$block getInsts] {
  dict set initial [$inst getName] [[$inst getMaster] getName]
}
set kept_reasons [dict create]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set reason [kept_cell $inst]
  if {$reason ne ""} {
    dict incr kept_reasons $reason
  }
}
dict for {reason count} $kept_reasons {
  puts "Kept: $count cells ($reason)"
}

# Power of each cell in the workload, by its name without escapes
set cell_uw [dict create]
if {$instances ne ""} {
  set file [open $instances]
  gets $file header
  set columns [split $header "\t"]
  foreach column {instance internal_w switching_w leakage_w} {
    if {$column ni $columns} {
      utl::error FLW 132 "$instances has no column $column"
    }
  }
  while {[gets $file line] >= 0} {
    set fields [split $line "\t"]
    set row [dict create]
    foreach column $columns value $fields {
      dict set row $column $value
    }
    # Internal power only: a cell's switching power is the charge of the net
    # that it drives, which stays with the net when the cell is removed or
    # made smaller
    dict set cell_uw [dict get $row instance] [expr {1e6 * [dict get $row internal_w]}]
  }
  close $file
  puts "Power table: [dict size $cell_uw] cells, floor $min_uw uW"
}
# Whether a cell draws enough power in the workload to be worth a change
proc worth_changing {name} {
  global cell_uw min_uw instances
  if {$instances eq ""} {
    return 1
  }
  set plain [string map {\\ {}} $name]
  if {![dict exists $cell_uw $plain]} {
    utl::error FLW 133 "$name is not in the power table"
  }
  return [expr {[dict get $cell_uw $plain] >= $min_uw}]
}

# Removal of repair buffers
set removed [dict create]
set resized [dict create]
set removed_by_net [dict create]
set changed_nets [dict create]

# Put a removed buffer back: the same cell on the same loads at its place,
# under its own name and with its output net's name
proc put_back {name record} {
  global block changed_nets
  lassign $record master x y orient out_net_name loads
  set load_pins {}
  foreach load $loads {
    lappend load_pins [get_pins $load]
  }
  set net [get_nets -of_objects [lindex $load_pins 0]]
  insert_buffer -buffer_cell $master -net $net -load_pins $load_pins \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name ${name}_undo -net_name ${out_net_name}_undo
  set new_driver [get_pins -of_objects [get_nets -of_objects [lindex $load_pins 0]] -filter "direction == output"]
  set new_inst [sta::sta_to_db_inst [get_cells -of_objects $new_driver]]
  if {$new_inst eq "NULL" || [[$new_inst getMaster] getName] ne $master} {
    utl::error FLW 121 "Could not put back buffer $name"
  }
  $new_inst rename $name
  $new_inst setOrient $orient
  $new_inst setLocation $x $y
  $new_inst setPlacementStatus PLACED
  [[$new_inst findITerm X] getNet] rename $out_net_name
  dict set changed_nets $out_net_name 1
  dict set changed_nets [[sta::sta_to_db_net $net] getName] 1
}
set slow_scene [sta::find_scene slow]
# With POWER_APPLY, the session applies the changes that an earlier session
# chose (its reports/power_changes.txt) to a fresh copy of the database. A
# buffer that the choosing session put back is then untouched, with its
# extracted parasitics and its wires.
set apply [setting POWER_APPLY ""]
if {$apply ne ""} {
  set means {}
  set to_remove {}
  set to_resize {}
  set file [open $apply]
  while {[gets $file line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    # Names hold backslashes: split, never read as a list
    set fields [split [string trim $line] " "]
    switch [lindex $fields 0] {
      removed { lappend to_remove [lrange $fields 1 2] }
      resized { lappend to_resize [lrange $fields 1 3] }
      default { utl::error FLW 122 "Unparsed line in $apply: $line" }
    }
  }
  close $file
  set cells {}
  set first_loads {}
  set removed_master [dict create]
  foreach item $to_remove {
    lassign $item name master
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
      utl::error FLW 123 "$name is not a $master in the start database"
    }
    set first ""
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm getInst] ne $inst} {
        set first [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        break
      }
    }
    lappend cells [get_cells $name]
    lappend first_loads $name $first
    dict set removed_master $name $master
  }
  # With an empty list the resizer would remove every buffer, the clock tree's too
  if {[llength $cells]} {
    rsz::remove_buffers_cmd $cells
  }
  foreach {name first} $first_loads {
    if {[$block findInst $name] ne "NULL"} {
      utl::error FLW 124 "Buffer $name was not removed"
    }
    set net [[sta::sta_to_db_net [get_nets -of_objects [get_pins $first]]] getName]
    dict set removed $name [list [dict get $removed_master $name]]
    dict set changed_nets $net 1
    dict lappend removed_by_net $net $name
  }
  foreach item $to_resize {
    lassign $item name old new
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old} {
      utl::error FLW 125 "$name is not a $old in the start database"
    }
    replace_cell [get_cells $name] $new
    dict set resized $name [list $old $new]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed_nets [$net getName] 1
      }
    }
  }
  # Every other cell of the start database is still there with its master,
  # and no cell was added
  set changed_cells 0
  dict for {name master} $initial {
    if {[dict exists $removed $name]} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 127 "$name left the design although the change list does not remove it"
    }
    set now [[$inst getMaster] getName]
    if {$now ne $master && !([dict exists $resized $name] && [lindex [dict get $resized $name] 1] eq $now)} {
      utl::error FLW 128 "$name is a $now, not the $master that the change list leaves"
    }
  }
  set count [llength [$block getInsts]]
  if {$count != [dict size $initial] - [dict size $removed]} {
    utl::error FLW 129 "The design holds $count cells, not [expr {[dict size $initial] - [dict size $removed]}]"
  }
  puts "Applied from $apply: [dict size $removed] buffers removed, [dict size $resized] cells resized"
  report_stage_timing power_apply
  report_checks -path_delay max -corner slow -group_path_count 3 -format full -fields {cap slew input_pin net} \
    -digits 3 > $report_dir/power_apply_setup.rpt

  # The applied changes must leave every limit met and every path at the
  # target: find the changes that a miss passes through. With POWER_REFINE,
  # the list without them is written for the next pass; without it, any such
  # change fails the stage.
  set bad [dict create]
  proc blame_net {net_name why} {
    upvar bad bad removed_by_net removed_by_net resized resized
    if {[dict exists $removed_by_net $net_name]} {
      foreach name [dict get $removed_by_net $net_name] {
        dict set bad $name $why
      }
    }
  }
  foreach pin_name [limit_pins] {
    set pin [get_pins -quiet $pin_name]
    if {![llength $pin]} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    blame_net [[sta::sta_to_db_net $net] getName] limit
    foreach other [get_pins -quiet -of_objects $net] {
      set owner [[[sta::sta_to_db_pin $other] getInst] getName]
      if {[dict exists $resized $owner]} {
        dict set bad $owner limit
      }
    }
  }
  foreach kind {max min min} corner {slow slow fast} target [list $target_wns $hold_target $hold_target] {
    # Several paths to each endpoint, so that a pass drops the changes on
    # the next worst paths as well
    foreach path_end [find_timing_paths -path_delay $kind -corner $corner -group_path_count 100000 \
        -endpoint_path_count 5 -unique_paths_to_endpoint -slack_max $target] {
      foreach pin [[$path_end path] pins] {
        set db_pin [sta::sta_to_db_pin $pin]
        if {$db_pin eq "NULL"} {
          continue
        }
        set owner [[$db_pin getInst] getName]
        if {[dict exists $resized $owner]} {
          dict set bad $owner "$kind slack"
        }
        if {[$db_pin getNet] ne "NULL"} {
          blame_net [[$db_pin getNet] getName] "$kind slack"
        }
      }
    }
  }
  puts "Changes on misses: [dict size $bad]\
    ([dict size [dict filter $bad value limit]] limit, [dict size [dict filter $bad value {max slack}]] setup,\
    [dict size [dict filter $bad value {min slack}]] hold)"
  if {[setting POWER_REFINE ""] ne ""} {
    set file [open $report_dir/power_changes.txt w]
    puts $file "# Generated by eco/scripts/power_edit.tcl (make power-choice) on the release 1.3 database; do not edit. Lines: removed NAME MASTER, resized NAME OLD NEW"
    foreach name [lsort [dict keys $removed]] {
      if {![dict exists $bad $name]} {
        puts $file "removed $name [lindex [dict get $removed $name] 0]"
      }
    }
    foreach name [lsort [dict keys $resized]] {
      if {![dict exists $bad $name]} {
        puts $file "resized $name [join [dict get $resized $name] { }]"
      }
    }
    close $file
    set file [open $report_dir/power_refine.txt w]
    puts $file [dict size $bad]
    close $file
    puts "Refined list: [expr {[dict size $removed] + [dict size $resized] - [dict size $bad]}] changes kept"
    exit 0
  }
  if {[dict size $bad]} {
    utl::error FLW 134 "[dict size $bad] applied changes lie on limit or slack misses: [lrange [dict keys $bad] 0 9]"
  }
}

if {"remove" in $means} {
  set candidates {}
  foreach inst [$block getInsts] {
    if {[kept_cell $inst] ne ""} {
      continue
    }
    set cell [get_cells [$inst getName]]
    if {![get_property [get_property $cell liberty_cell] is_buffer] || ![worth_changing [$inst getName]]} {
      continue
    }
    lappend candidates [$inst getName]
  }
  # In rounds: a batch of buffers whose nets do not meet is removed at once,
  # then each removal that breaks a limit or leaves too little slack at its
  # driver is undone by the same buffer on the same loads at its place.
  set undone 0
  set left [lsort $candidates]
  for {set round 1} {$round <= 1 && [llength $left]} {incr round} {
    set used [dict create]
    set batch [dict create]
    set next {}
    foreach name $left {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        continue
      }
      set cell [get_cells $name]
      set out [get_pins -of_objects $cell -filter "direction == output"]
      if {[pin_slack $out max] < $remove_slack || [pin_slack $out min] < $hold_guard} {
        continue
      }
      set in_net [[$inst findITerm A] getNet]
      set out_net [[$inst findITerm X] getNet]
      if {$in_net eq "NULL" || $out_net eq "NULL" || [llength [$out_net getBTerms]] || [llength [$in_net getBTerms]]} {
        continue
      }
      set drivers 0
      foreach iterm [$in_net getITerms] {
        if {[$iterm isOutputSignal]} {
          incr drivers
        }
      }
      if {$drivers != 1} {
        continue
      }
      if {[dict exists $used [$in_net getName]] || [dict exists $used [$out_net getName]]} {
        lappend next $name
        continue
      }
      set loads {}
      foreach iterm [$out_net getITerms] {
        if {[$iterm getInst] ne $inst} {
          lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
      }
      dict set used [$in_net getName] 1
      dict set used [$out_net getName] 1
      lassign [$inst getLocation] x y
      dict set batch $name [list [[$inst getMaster] getName] $x $y [$inst getOrient] [$out_net getName] $loads]
    }
    if {![dict size $batch]} {
      break
    }
    set cells {}
    foreach name [dict keys $batch] {
      lappend cells [get_cells $name]
    }
    if {![llength $cells]} {
      utl::error FLW 131 "Empty removal batch"
    }
    rsz::remove_buffers_cmd $cells
    # The surviving net of each removal, by the first load's net
    set survivor [dict create]
    set by_net [dict create]
    dict for {name record} $batch {
      set net [[sta::sta_to_db_net [get_nets -of_objects [get_pins [lindex [lindex $record 5] 0]]]] getName]
      dict set survivor $name $net
      dict set by_net $net $name
    }
    set bad [dict create]
    foreach pin_name [limit_pins] {
      set pin [get_pins -quiet $pin_name]
      if {[llength $pin]} {
        set net [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName]
        if {[dict exists $by_net $net]} {
          dict set bad [dict get $by_net $net] limit
        }
      }
    }
    dict for {name net} $survivor {
      set driver [get_pins -of_objects [get_nets $net] -filter "direction == output"]
      if {[pin_slack $driver max] < $size_slack || [pin_slack $driver min] < $hold_target} {
        dict set bad $name slack
      }
    }
    dict for {name why} $bad {
      put_back $name [dict get $batch $name]
      incr undone
    }
    dict for {name net} $survivor {
      if {![dict exists $bad $name]} {
        dict set removed $name [dict get $batch $name]
        dict set changed_nets $net 1
        dict lappend removed_by_net $net $name
      }
    }
    puts "Removal round $round: [dict size $batch] removed, [dict size $bad] put back\
      ([dict size [dict filter $bad value limit]] limit, [dict size [dict filter $bad value slack]] slack),\
      [llength $next] left for lack of a free neighbour net"
    report_stage_timing power_remove_$round
    set left $next
  }
  puts "Removals undone: $undone"

  # Put back the removed buffers on paths under the target slack
  for {set round 1} {$round <= 20} {incr round} {
    set back {}
    foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 500 \
        -endpoint_path_count 1 -slack_max $target_wns] {
      foreach pin [[$path_end path] pins] {
        set db_pin [sta::sta_to_db_pin $pin]
        if {$db_pin eq "NULL" || ![$db_pin isOutputSignal]} {
          continue
        }
        set net_name [[$db_pin getNet] getName]
        if {[dict exists $removed_by_net $net_name]} {
          lappend back {*}[dict get $removed_by_net $net_name]
        }
      }
    }
    set back [lsort -unique $back]
    foreach name $back {
      if {![dict exists $removed $name]} {
        continue
      }
      put_back $name [dict get $removed $name]
      dict unset removed $name
      incr undone
    }
    puts "Slack round $round: [llength $back] buffers put back"
    report_stage_timing power_put_back_$round
    if {![llength $back]} {
      break
    }
  }
  report_checks -path_delay max -corner slow -group_path_count 3 -format full -fields {cap slew input_pin net} -digits 3 \
    > $report_dir/power_removal_setup.rpt
  puts "Buffers removed: [dict size $removed] of [llength $candidates] candidates"
}

# Downsizing by slack
if {"size" in $means} {
  set candidates {}
  foreach inst [$block getInsts] {
    if {[kept_cell $inst] ne "" || ![llength [smaller_masters $inst]] || ![worth_changing [$inst getName]]} {
      continue
    }
    lappend candidates [$inst getName]
  }
  foreach name [lsort $candidates] {
    set inst [$block findInst $name]
    set out [output_pin $inst]
    if {[llength $out] != 1 || [pin_slack $out max] < $size_slack + 0.1} {
      continue
    }
    set old [[$inst getMaster] getName]
    foreach smaller [smaller_masters $inst] {
      replace_cell [get_cells $name] $smaller
      if {[pin_slack $out max] >= $size_slack && [pin_slack $out min] >= $hold_target} {
        dict set resized $name [list $old $smaller]
        break
      }
      replace_cell [get_cells $name] $old
    }
  }
  puts "Cells downsized: [dict size $resized] of [llength $candidates] candidates"

  # Undo the resizes that break a slew or capacitance limit
  for {set round 1} {$round <= 10} {incr round} {
    set undone 0
    foreach pin_name [limit_pins] {
      # The driver of the pin's net, and the loads' drivers
      set pin [get_pins -quiet $pin_name]
      if {![llength $pin]} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      foreach other [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set owner [[[sta::sta_to_db_pin $other] getInst] getName]
        if {[dict exists $resized $owner]} {
          replace_cell [get_cells $owner] [lindex [dict get $resized $owner] 0]
          dict unset resized $owner
          incr undone
        }
      }
    }
    puts "Limit round $round: $undone resizes undone"
    if {!$undone} {
      break
    }
  }

  # Undo the resizes on paths under the target slack
  for {set round 1} {$round <= 20} {incr round} {
    set undone 0
    foreach kind {max min} corner {slow fast} target [list $target_wns $hold_target] {
      foreach path_end [find_timing_paths -path_delay $kind -corner $corner -group_path_count 200 \
          -endpoint_path_count 1 -slack_max $target] {
        foreach pin [[$path_end path] pins] {
          set db_pin [sta::sta_to_db_pin $pin]
          if {$db_pin eq "NULL"} {
            continue
          }
          set owner [[$db_pin getInst] getName]
          if {[dict exists $resized $owner]} {
            replace_cell [get_cells $owner] [lindex [dict get $resized $owner] 0]
            dict unset resized $owner
            incr undone
          }
        }
      }
    }
    puts "Slack round $round: $undone resizes undone"
    if {!$undone} {
      break
    }
  }
  dict for {name masters} $resized {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed_nets [$net getName] 1
      }
    }
  }
}

report_stage_timing power_edit
report_checks -path_delay max -corner slow -group_path_count 3 -format full -fields {cap slew input_pin net} -digits 3 \
  > $report_dir/power_edit_setup.rpt
set electrical [limit_report -max_fanout]
puts "Limits after the edit:\n$electrical"

# The lists of the change
set file [open $report_dir/power_changes.txt w]
puts $file "# Generated by eco/scripts/power_edit.tcl (make power-choice) on the release 1.3 database; do not edit. Lines: removed NAME MASTER, resized NAME OLD NEW"
foreach name [lsort [dict keys $removed]] {
  puts $file "removed $name [lindex [dict get $removed $name] 0]"
}
foreach name [lsort [dict keys $resized]] {
  puts $file "resized $name [join [dict get $resized $name] { }]"
}
close $file
puts "Changes: [dict size $removed] removed, [dict size $resized] resized, [dict size $changed_nets] nets to route"

# Fill the freed sites, and keep the sites beside padded cells free
filler_placement -prefix POWER_FILL_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set padded [padded_masters]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set keep_free [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $padded} {
    set box [$inst getBBox]
    dict set keep_free [list [$box yMin] [expr {[$box xMin] - $site_width}]] 1
    dict set keep_free [list [$box yMin] [$box xMax]] 1
  }
}
set one_site [[ord::get_db] findMaster sg13g2_fill_1]
set rebuilt 0
set dropped 0
foreach inst [$block getInsts] {
  if {![string match POWER_FILL_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set y [$box yMin]
  set hit 0
  for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site_width} {
    if {[dict exists $keep_free [list $y $x]]} {
      set hit 1
    }
  }
  if {!$hit} {
    continue
  }
  set orient [$inst getOrient]
  set x_min [$box xMin]
  set x_max [$box xMax]
  odb::dbInst_destroy $inst
  incr dropped
  for {set x $x_min} {$x < $x_max} {incr x $site_width} {
    if {[dict exists $keep_free [list $y $x]]} {
      continue
    }
    set fill [odb::dbInst_create $block $one_site "POWER_PAD_FILL_$rebuilt"]
    $fill setOrient $orient
    $fill setLocation $x $y
    $fill setPlacementStatus PLACED
    incr rebuilt
  }
}
puts "Fill beside padded cells: $dropped fillers removed, $rebuilt one-site fillers rebuilt"
global_connect
check_placement -verbose

# Held nets that the router had to move aside in an earlier attempt are
# routed again with the changed ones
set neighbours [setting POWER_NEIGHBOURS ""]
if {$neighbours ne "" && [file exists $neighbours]} {
  set file [open $neighbours]
  foreach name [split [string trim [read $file]] "\n"] {
    if {$name eq ""} {
      continue
    }
    if {[$block findNet $name] eq "NULL"} {
      utl::error FLW 126 "Neighbour net $name is not in the edited design"
    }
    dict set changed_nets $name 1
  }
  close $file
}

# Nets for the route stage
set file [open $build_dir/regport_nets.txt w]
foreach name [lsort [dict keys $changed_nets]] {
  # A net that a later removal merged into another is gone; the survivor is listed
  if {[$block findNet $name] ne "NULL"} {
    puts $file $name
  }
}
close $file
write_db $build_dir/regport_edit.odb
write_def $build_dir/regport_edit.def
