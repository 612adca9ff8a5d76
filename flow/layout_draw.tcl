gui::fit
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Detailed view" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
save_image -resolution 0.42 $::env(PICTURE_RAW)
