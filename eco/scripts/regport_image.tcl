# Picture of the register port ECO's region

read_db $::env(IMAGE_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Frame the new cells and the synchronizer flops
# The before picture takes the frame of the ECO database's cells, so that
# both pictures match.
set frame_file [open $::env(IMAGE_FRAME)]
set area [string trim [read $frame_file]]
close $frame_file
puts "Picture over $area um"

# Highlight the nets that the ECO routes, where they exist
set file [open $::env(IMAGE_NETS)]
set names [split [string trim [read $file]] "\n"]
close $file
set steps [list \
  "gui::set_display_controls {Layers/*} visible true" \
  "gui::set_display_controls {Layers/TopMetal1} visible false" \
  "gui::set_display_controls {Layers/TopVia1} visible false" \
  "gui::set_display_controls {Layers/TopMetal2} visible false" \
  "gui::set_display_controls {Layers/TopVia2} visible false" \
  "gui::set_display_controls {Nets/Power} visible false" \
  "gui::set_display_controls {Nets/Ground} visible false" \
  "gui::set_display_controls {Misc/Scale bar} visible true"]
set color 0
foreach name $names {
  if {[$block findNet $name] ne "NULL"} {
    lappend steps "select -type Net -name {$name} -highlight [expr {$color % 8}]"
    incr color
  }
}
foreach inst [$block getInsts] {
  if {[string match {u_regport/regport_eco*} [$inst getName]] || [string match {u_regport/u_core/u_request_sync/*} [$inst getName]]} {
    lappend steps "select -type Inst -name {[$inst getName]} -highlight 7"
  }
}
lappend steps "save_image -area {$area} -width 900 $::env(IMAGE_FILE)"
gui::show [join $steps "\n"] false
