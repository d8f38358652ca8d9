# ==========================================================================
# image_final.tcl
# Picture of a routed database
# ==========================================================================

source flow/lib/asap7.tcl
source flow/$::env(DESIGN)/setup.tcl
read_db $::env(IMAGE_INPUT)
set die [ord::get_die_area]
set resolution [expr {[lindex $die 3] / 420.0}]

# Signal and clock wiring over the macros, without cells and supplies
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Layers/M1" visible false
gui::set_display_controls "Nets/Signal" visible true
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Shape Types/Routing/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::fit
save_image -area $die -resolution $resolution $::env(IMAGE_OUTPUT)
exit
