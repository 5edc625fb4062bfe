# regent_rq layout picture

# Inputs: IMAGE_DATABASE, IMAGE_FILE, IMAGE_WIRES (1 to show the routing layers) and IMAGE_WIDTH (pixels, 1100 unless set)
read_db $::env(IMAGE_DATABASE)
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

# Show cells, macros and pins, and the wiring only when asked
if {![info exists ::env(IMAGE_WIRES)] || $::env(IMAGE_WIRES) ne "1"} {
  gui::set_display_controls "Layers/*" visible false
} else {
  # The power mesh on M8 and M9 would hide the signal layers under it
  gui::set_display_controls "Layers/M8" visible false
  gui::set_display_controls "Layers/M9" visible false
  gui::set_display_controls "Layers/V8" visible false
  gui::set_display_controls "Layers/V9" visible false
  gui::set_display_controls "Layers/Pad" visible false
}
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/*" visible true
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] -width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1100}] $::env(IMAGE_FILE)
puts "image: wrote $::env(IMAGE_FILE)"
exit
