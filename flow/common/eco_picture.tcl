# Layout picture with the spare cells that a change used and its nets

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# Read the used spares and the nets routed again from the stage's report
set cells {}
set nets {}
set channel [open $::env(PICTURE_GATES)]
while {[gets $channel line] >= 0} {
  switch -- [lindex $line 0] {
    gate { lappend cells [lindex $line 3] }
    net { lappend nets [lindex $line 1] }
  }
}
close $channel
if {![llength $cells]} {
  error "no gate in $::env(PICTURE_GATES)"
}
puts "eco picture: [llength $cells] spare cells and [llength $nets] nets"

# Draw the layout dark, the changed nets in one colour and the used spare
# cells in another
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
  foreach name $nets {
    if {[$block findNet $name] ne "NULL" && ![string match spare_*_low $name]} {
      gui::highlight_net $name 2
    }
  }
  foreach name $cells {
    gui::highlight_inst $name 4
    gui::highlight_inst $name 1
  }
  if {[info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) ne ""} {
    save_image -area $::env(PICTURE_AREA) -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
  } else {
    save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
  }
} false
puts "eco picture: wrote $::env(PICTURE_PNG)"
