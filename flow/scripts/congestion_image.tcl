# Congestion map picture

# Show the routing congestion heat map over the macros
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
save_image -resolution 3.0 $::env(BUILD_DIR)/reports/groute_congestion.png
