# Picture of the top layout

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $::env(BANK_LEF)
read_def $::env(PICTURE_DEF)

# Show cells, banks and pins, and hide the power straps that cover the
# strip, or the layers that PICTURE_HIDDEN names
set hidden_layers {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8}
if {[info exists ::env(PICTURE_HIDDEN)]} {
  set hidden_layers $::env(PICTURE_HIDDEN)
}
set hidden {}
foreach layer $hidden_layers {
  lappend hidden -display_option [list "Layers/$layer" false]
}
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.25}]
save_image -resolution $resolution {*}$hidden $::env(PICTURE_FILE)
puts "picture: wrote $::env(PICTURE_FILE)"
