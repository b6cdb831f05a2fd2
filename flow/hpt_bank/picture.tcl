# Routed bank picture

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw cells, macros, pins and every routing layer, small enough to commit
gui::set_display_controls "*" visible false
foreach control {Instances Pins "Layers/*"} {
  gui::set_display_controls $control visible true
}
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
puts "picture: wrote $::env(PICTURE_PNG)"
