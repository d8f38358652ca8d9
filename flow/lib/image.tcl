# ==========================================================================
# image.tcl
# Layout and density pictures of a placed database
# ==========================================================================

source flow/lib/asap7.tcl
source flow/$::env(DESIGN)/setup.tcl
read_db $::env(IMAGE_INPUT)
set die [ord::get_die_area]
set resolution [expr {[lindex $die 3] / 560.0}]

# Macros, pins and the main logic groups in colour, without wiring
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Layers/M4" visible true
gui::set_display_controls "Layers/M6" visible true
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true
set group 0
foreach pattern $image_groups {
    select -type Inst -name $pattern -highlight $group
    incr group
}
gui::fit
save_image -area $die -resolution $resolution $::env(IMAGE_OUTPUT)

# Placement density
gui::clear_highlights -1
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::set_heatmap Placement rebuild
save_image -area $die -resolution [expr {1.4 * $resolution}] [file rootname $::env(IMAGE_OUTPUT)]_density.png
exit
