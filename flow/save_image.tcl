read_db $::env(ODB_FILE)
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::fit
save_image -width 1200 $::env(IMAGE_FILE)
