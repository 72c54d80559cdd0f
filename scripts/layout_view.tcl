gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Layers/M1" visible false
gui::set_display_controls "Layers/M2" visible false
gui::set_display_controls "Layers/M5" visible false
# layers to leave out as well, such as a supply mesh that would cover the whole picture
if {[info exists ::env(PICTURE_HIDE)]} {
  foreach layer $::env(PICTURE_HIDE) {
    gui::set_display_controls "Layers/$layer" visible false
  }
}
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::fit
save_image -width 1000 $::env(PICTURE_PNG)
