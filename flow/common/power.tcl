# Supply pins

# Keep the supply pins on the given layers only. The grid generator also
# turns the end of every rail and strap that meets the die edge into a pin,
# so the level above would see supply pins on M1 and M2 along the edges.
proc keep_supply_pins {nets layers} {
  set block [ord::get_db_block]
  foreach name $nets {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "power: $name has no pin"
    }
    set net [$block findNet $name]

    # Collect the net's straps on the pin layers
    set boxes {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set layer [$box getTechLayer]
        if {[$layer getName] ni $layers} continue
        lappend boxes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {![llength $boxes]} {
      error "power: $name has no strap on $layers"
    }

    # Replace the generated pins by one pin over those straps
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      odb::dbBox_create $bpin {*}$box
    }
    $bpin setPlacementStatus FIRM
    puts "power: $name pin has [llength $boxes] shapes on $layers"
  }
}
