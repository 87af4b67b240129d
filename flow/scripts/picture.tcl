foreach lef $::env(ITREE_LEFS) {
    read_lef $lef
}
read_def $::env(ITREE_DEF)

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Misc/Instances/*" visible true
save_image -resolution 0.1 $::env(ITREE_IMAGE)
