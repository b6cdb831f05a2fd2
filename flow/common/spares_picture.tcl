# Layout picture with the spare groups marked

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

set spares [lmap inst [$block getInsts] {
  expr {[string match spare_* [$inst getName]] ? [$inst getName] : [continue]}
}]
if {![llength $spares]} {
  error "no spare cell in $::env(PICTURE_DEF)"
}
puts "spares picture: [llength $spares] spare cells"

# Draw the layout dark and the spare groups bright
# Two highlight groups blend red and yellow into orange, which stands out
# more than either alone on the dark layers.
gui::show {
  gui::set_display_controls "*" visible false
  foreach control {"Instances/*" "Layers/*" "Nets/*" "Shape Types/*"} {
    gui::set_display_controls $control visible true
  }
  gui::set_display_controls "Instances/Physical/*" visible false
  foreach layer [[ord::get_db_tech] getLayers] {
    set metal $layer
    if {[$layer getType] eq "CUT"} {
      set metal [$layer getLowerLayer]
    } elseif {[$layer getType] ne "ROUTING"} {
      continue
    }
    set level [$metal getRoutingLevel]
    set shade [expr {$level <= 3 ? "#202020" : $level <= 6 ? "#303030" : "#383838"}]
    gui::set_display_controls "Layers/[$layer getName]" color $shade
  }
  foreach name $spares {
    gui::highlight_inst $name 4
    gui::highlight_inst $name 1
  }
  save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
} false
puts "spares picture: wrote $::env(PICTURE_PNG)"
