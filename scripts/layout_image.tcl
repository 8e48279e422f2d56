# ===========================================================================
# layout_image.tcl : picture of a database for the README
# ===========================================================================
# Usage: openroad -gui layout_image.tcl  (env BPS_ODB, BPS_PNG)

read_db $::env(BPS_ODB)
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::fit
save_image -resolution 0.25 $::env(BPS_PNG)
exit
