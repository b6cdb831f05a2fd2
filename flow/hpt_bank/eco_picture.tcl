# Bank picture after ECO 1

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# Read the cells of the start layout
set start_cells [dict create]
set start_def [open $::env(PICTURE_START_DEF)]
set in_components 0
while {[gets $start_def line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set in_components 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$in_components && [regexp {^\s*- (\S+) (\S+)} $line -> name master]} {
    set place {}
    if {[regexp {(?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)} $line -> x y orient]} {
      set place [list $x $y $orient]
    }
    dict set start_cells [string map {\\ ""} $name] [list $master $place]
  }
}
close $start_def
if {[dict size $start_cells] == 0} {
  error "no cells in $::env(PICTURE_START_DEF)"
}

# Find the cells that the ECO added, fill aside
set added_cells {}
set layout_names [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set layout_names [string map {\\ ""} $name] 1
  if {![dict exists $start_cells [string map {\\ ""} $name]] && ![[$inst getMaster] isFiller]} {
    lappend added_cells $name
  }
}
if {[llength $added_cells] == 0} {
  error "no cell of $::env(PICTURE_DEF) is missing from $::env(PICTURE_START_DEF)"
}

# Mark the start places of removed cells with copies
# The copies exist only in this run's memory, because the viewer can only
# highlight instances. The database is never written.
set removed_cells {}
set def_orients {N R0 S R180 W R90 E R270 FN MY FS MX FW MYR90 FE MXR90}
dict for {name start} $start_cells {
  lassign $start master place
  set library_cell [[ord::get_db] findMaster $master]
  if {[dict exists $layout_names $name] || [$library_cell isFiller] || $place eq ""} {
    continue
  }
  lassign $place x y orient
  set marker [odb::dbInst_create $block $library_cell "eco_removed/$name"]
  $marker setOrient [dict get $def_orients $orient]
  $marker setLocation $x $y
  $marker setPlacementStatus PLACED
  lappend removed_cells [$marker getName]
}
puts "eco picture: [llength $added_cells] cells added, [llength $removed_cells] removed"

# Draw the layout dark and the changed cells bright
# The upper layers are a shade lighter, so that straps and macros stay visible.
# Two highlight groups on the added cells blend red and yellow into orange,
# which stands out more than either group alone.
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
    set shade [expr {[$metal getRoutingLevel] <= 3 ? "#202020" : "#303030"}]
    gui::set_display_controls "Layers/[$layer getName]" color $shade
  }

  foreach name $removed_cells {
    gui::highlight_inst $name 2
  }
  foreach name $added_cells {
    gui::highlight_inst $name 4
    gui::highlight_inst $name 1
  }

  save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
} false
puts "eco picture: wrote $::env(PICTURE_PNG)"
