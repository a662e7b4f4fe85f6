# Cells and macros without the supply nets, pins or names
gui::fit
gui::set_display_controls "*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Instances/Pin Names" visible false
save_image -resolution 0.5 $::env(IMG_OUT)
