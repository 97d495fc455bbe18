# Picture of one trunk net before and after the ECO

read_db $::env(IMAGE_DB)
set block [ord::get_db_block]
set net [$block findNet $::env(IMAGE_NET)]
if {$net eq "NULL"} {
  utl::error FLW 76 "No net $::env(IMAGE_NET) in $::env(IMAGE_DB)"
}

# Frame the net's pins and its wiring in the framing database
# Both pictures take the frame of the ECO's wiring, so that they match.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set margin [expr {4 * $dbu}]
set boxes {}
foreach iterm [$net getITerms] {
  set box [$iterm getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set frame_file [open $::env(IMAGE_FRAME)]
while {[gets $frame_file line] >= 0} {
  if {[lindex $line 0] eq [$net getName]} {
    lappend boxes [lindex $line 1]
  }
}
close $frame_file
set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
set y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
set area [list [expr {($x0 - $margin) / double($dbu)}] [expr {($y0 - $margin) / double($dbu)}] \
  [expr {($x1 + $margin) / double($dbu)}] [expr {($y1 + $margin) / double($dbu)}]]
puts "Picture of [$net getName] over $area um"

# Show the clock nets on Metal2 to Metal5 with this net highlighted
set steps [list \
  "gui::set_display_controls {Layers/*} visible false" \
  "gui::set_display_controls {Layers/Metal2} visible true" \
  "gui::set_display_controls {Layers/Via2} visible true" \
  "gui::set_display_controls {Layers/Metal3} visible true" \
  "gui::set_display_controls {Layers/Via3} visible true" \
  "gui::set_display_controls {Layers/Metal4} visible true" \
  "gui::set_display_controls {Layers/Via4} visible true" \
  "gui::set_display_controls {Layers/Metal5} visible true" \
  "gui::set_display_controls {Nets/Signal} visible false" \
  "gui::set_display_controls {Nets/Power} visible false" \
  "gui::set_display_controls {Nets/Ground} visible false" \
  "gui::set_display_controls {Instances/*} visible false" \
  "gui::set_display_controls {Misc/Scale bar} visible true" \
  "select -type Net -name {[$net getName]} -highlight 0" \
  "save_image -area {$area} -width 900 $::env(IMAGE_FILE)"]
gui::show [join $steps "\n"] false
