# Layout picture

# Save a picture of a layout, routing layers and cells shown, for the run records
read_db $::env(PICTURE_DB)
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Layers/M8" visible false
gui::set_display_controls "Layers/M9" visible false
gui::set_display_controls "Layers/V8" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Heat Maps/Placement Density" visible true
set box [[ord::get_db_block] getDieArea]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]] \
  -width 1400 $::env(PICTURE_PNG)
