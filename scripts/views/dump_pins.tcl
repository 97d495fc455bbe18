# Database facts for the abstract check

set project_root $::env(PROJECT_ROOT)
set views_db $::env(VIEWS_DB)
set dump_path $::env(VIEWS_DUMP)

proc fail_now {message} {
  puts "FAIL: database dump: $message"
  exit 1
}

# Read the final database
puts "Dumping $views_db to $dump_path"
if {![file isfile $views_db]} {
  fail_now "missing $views_db"
}
if {[catch {read_db $views_db} error]} {
  fail_now "cannot read $views_db: $error"
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc json_list {items} {
  return "\[[join $items {, }]\]"
}

proc box_json {box} {
  return [json_list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
}

set fields {}
lappend fields "\"database\": [json_string [file normalize $views_db]]"
lappend fields "\"dbu\": [$tech getDbUnitsPerMicron]"
lappend fields "\"die\": [box_json [$block getDieArea]]"

# Record the routing layers
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend layers "[json_string [$layer getName]]: {\"width\": [$layer getWidth], \"spacing\": [$layer getSpacing]}"
  }
}
lappend fields "\"routing_layers\": {[join $layers {, }]}"

# Record rows, placement blockages and obstructions
set rows {}
foreach row [$block getRows] {
  lappend rows [box_json [$row getBBox]]
}
lappend fields "\"rows\": [json_list $rows]"
set blockages {}
foreach blockage [$block getBlockages] {
  lappend blockages [box_json [$blockage getBBox]]
}
lappend fields "\"placement_blockages\": [json_list $blockages]"
set obstructions {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  lappend obstructions "{\"layer\": [json_string [[$box getTechLayer] getName]], \"rect\": [box_json $box]}"
}
lappend fields "\"obstructions\": [json_list $obstructions]"

# Record every pin with its shapes
set pins {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set net_type [expr {$net eq "NULL" ? "NONE" : [$net getSigType]}]
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [json_list [list [json_string [[$box getTechLayer] getName]] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
  }
  lappend pins "[json_string [$bterm getName]]: {\"direction\": [json_string [$bterm getIoType]],\
 \"type\": [json_string [$bterm getSigType]], \"net_type\": [json_string $net_type],\
 \"shapes\": [json_list $shapes]}"
}
lappend fields "\"pins\": {[join $pins {, }]}"

# Record the supply straps on TopMetal1
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set shapes {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal1"} {
        lappend shapes [json_list [list {"TopMetal1"} [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]]
      }
    }
  }
  lappend straps "[json_string [$net getName]]: [json_list $shapes]"
}
lappend fields "\"supply_straps\": {[join $straps {, }]}"

# Recompute the reserved Metal5 tracks with the floorplan's rule
# The proc adds obstructions to this session's copy, so it runs after they are
# recorded, and the copy is never saved.
source $project_root/flow/scripts/kit_rules.tcl
set reserved [lsort -integer -unique [reserve_metal5_tracks]]
lappend fields "\"reserved_tracks_by_rule\": [json_list $reserved]"

# Write the dump
file mkdir [file dirname $dump_path]
set file [open $dump_path.tmp w]
puts $file "{\n  [join $fields ",\n  "]\n}"
close $file
file rename -force $dump_path.tmp $dump_path
puts "Dumped [llength $pins] pins, [llength $obstructions] obstructions, [llength $rows] rows"
