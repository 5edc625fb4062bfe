# regent_rq layout picture

# Inputs: IMAGE_DATABASE and IMAGE_FILE
read_db $::env(IMAGE_DATABASE)
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

# Show cells, macros and pins, without the wiring
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/*" visible true
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] -width 1100 $::env(IMAGE_FILE)
puts "image: wrote $::env(IMAGE_FILE)"
exit
