# Layout picture

# Show cells, macros and routing without fill at about 800 pixels wide
gui::fit
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
set die_width [expr {[[[ord::get_db_block] getDieArea] dx] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
save_image -resolution [expr {$die_width / 800.0}] $::env(BUILD_DIR)/reports/layout.png
