# Layout picture

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# Leave out the Metal5 track blockages, which would cover the picture
gui::set_display_controls "Blockages/Routing" visible false

save_image -width 1200 $::env(PICTURE_PNG)
puts "Picture: wrote $::env(PICTURE_PNG)"
