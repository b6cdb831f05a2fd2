# Layout picture of a placed level
#
# Run in openroad with PICTURE_DEF, PICTURE_LEFS and PICTURE_PNG set.

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Show cells, macros, pins and the supply straps
gui::set_display_controls "*" visible false
foreach control {Instances Pins "Misc/Instance names"} {
  gui::set_display_controls $control visible true
}
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Misc/Instance names" visible false
save_image -resolution 0.05 $::env(PICTURE_PNG)
puts "picture: wrote $::env(PICTURE_PNG)"
