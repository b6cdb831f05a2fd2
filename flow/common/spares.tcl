# Pin strips and spare cells

# Block routing in the strip along a pin edge on every layer that the
# abstract leaves open there. On the pin layer each pin keeps its own track,
# cleared to the neighbouring tracks, so a pin net can only leave its pin
# straight along that track and no wire or via of the level ever lies in the
# strip. The blockages stay in the database through every later stage.
proc block_pin_strip {edge depth layers pin_layer} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set strip [expr {round($depth * [$block getDbUnitsPerMicron])}]
  if {$edge eq "north"} {
    set y0 [expr {[$die yMax] - $strip}]
    set y1 [$die yMax]
  } else {
    set y0 [$die yMin]
    set y1 [expr {[$die yMin] + $strip}]
  }
  set x_min [$die xMin]
  set x_max [$die xMax]

  # Collect the pins on this edge. A blockage reads as a wide shape, so the
  # gap around each pin keeps the wide-shape spacing from the pin's wire.
  set pin_tech_layer [$tech findLayer $pin_layer]
  set wide [expr {10 * [$pin_tech_layer getPitch]}]
  set gap [expr {[$pin_tech_layer getWidth] / 2 + [$pin_tech_layer getSpacing $wide $wide]}]
  set centres {}
  foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        if {[$box getTechLayer] ne $pin_tech_layer} continue
        if {[$box yMax] <= $y0 || [$box yMin] >= $y1} continue
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  set centres [lsort -integer -unique $centres]

  # Block the open layers, leaving each pin's track on the pin layer
  set count 0
  foreach name $layers {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      error "pin strip: no layer $name"
    }
    set spans {}
    if {$name eq $pin_layer} {
      set x $x_min
      foreach centre $centres {
        if {$centre - $gap > $x} { lappend spans [list $x [expr {$centre - $gap}]] }
        set x [expr {$centre + $gap}]
      }
      if {$x < $x_max} { lappend spans [list $x $x_max] }
    } else {
      set spans [list [list $x_min $x_max]]
    }
    foreach span $spans {
      odb::dbObstruction_create $block $layer [lindex $span 0] $y0 [lindex $span 1] $y1
      incr count
    }
  }
  puts [format "pin strip: %s edge, %.3f um deep, %d blockages on %s, %d pin tracks open on %s" \
    $edge $depth $count [join $layers " "] [llength $centres] $pin_layer]
}

# Free site ranges of each row, as {row {x0 x1} ...}, with every placed
# instance cut out
proc spare_free_rows {} {
  set block [ord::get_db_block]
  set taken {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set free {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set spans [list [list [$box xMin] [$box xMax]]]
    foreach cut $taken {
      lassign $cut cx0 cy0 cx1 cy1
      if {$cy1 <= [$box yMin] || $cy0 >= [$box yMax]} continue
      set kept {}
      foreach span $spans {
        lassign $span sx0 sx1
        if {$cx1 <= $sx0 || $cx0 >= $sx1} {
          lappend kept $span
          continue
        }
        if {$cx0 > $sx0} { lappend kept [list $sx0 $cx0] }
        if {$cx1 < $sx1} { lappend kept [list $cx1 $sx1] }
      }
      set spans $kept
    }
    lappend free [list $row $spans]
  }
  return $free
}

proc spare_span_fits {spans x0 x1} {
  foreach span $spans {
    if {$x0 >= [lindex $span 0] && $x1 <= [lindex $span 1]} { return 1 }
  }
  return 0
}

# Place spare groups as fixed cells. Each group stands in two neighbouring
# rows as near as it can to its planned point and below y_limit; its logic
# inputs and the flop's data input are tied low by the group's own tie cell,
# and the outputs stay open. Gates, tie cell and tie net are dont_touch, so
# repair never takes or resizes them. The flop is left free, since the clock
# tree builder stops on a dont_touch sink; it is clocked from the clock port
# and takes scan_en, and the chains are stitched through it later.
# plan: {name x y clock} per group, clock "" for a group without a flop
# cells: {kind master ...} in the order of placement
proc place_spare_groups {plan cells flop_master tie_master y_limit search} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {round($y_limit * $dbu)}]
  set reach [expr {round($search * $dbu)}]
  set enable_net [[$block findBTerm scan_en] getNet]

  # Split the group's cells over two rows of about equal width
  set masters {}
  set total 0
  foreach {kind name} [concat $cells [list flop $flop_master tie $tie_master]] {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "spares: no cell $name"
    }
    lappend masters $kind $master
    incr total [$master getWidth]
  }

  set free [spare_free_rows]
  set placed 0
  foreach group $plan {
    lassign $group name gx gy clock
    set gx [expr {round($gx * $dbu)}]
    set gy [expr {round($gy * $dbu)}]
    set kinds $masters
    if {$clock eq ""} {
      set kinds [lmap {kind master} $masters { expr {$kind eq "flop" ? [continue] : [list $kind $master]} }]
      set kinds [concat {*}$kinds]
    }
    set rows_of_group [list {} {}]
    set widths {0 0}
    set half 0
    foreach {kind master} $kinds { incr half [$master getWidth] }
    set half [expr {$half / 2}]
    foreach {kind master} $kinds {
      set line [expr {[lindex $widths 0] + [$master getWidth] / 2 <= $half ? 0 : 1}]
      lset rows_of_group $line [concat [lindex $rows_of_group $line] [list $kind $master]]
      lset widths $line [expr {[lindex $widths $line] + [$master getWidth]}]
    }
    set width [tcl::mathfunc::max {*}$widths]

    # Find the nearest pair of rows with room at a common site
    set best ""
    set best_cost ""
    for {set index 0} {$index < [llength $free] - 1} {incr index} {
      lassign [lindex $free $index] row_a spans_a
      lassign [lindex $free [expr {$index + 1}]] row_b spans_b
      set box_a [$row_a getBBox]
      set box_b [$row_b getBBox]
      if {[$box_b yMin] != [$box_a yMax] || [$box_b yMax] > $limit} continue
      set dy [expr {abs(([$box_a yMin] + [$box_b yMax]) / 2 - $gy)}]
      if {$dy > $reach} continue
      set site [[$row_a getSite] getWidth]
      set origin [lindex [$row_a getOrigin] 0]
      set start [expr {$origin + (($gx - $width / 2 - $origin) / $site) * $site}]
      for {set step 0} {$step * $site <= $reach} {incr step} {
        foreach x [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
          set cost [expr {$dy + abs($x + $width / 2 - $gx)}]
          if {$best_cost ne "" && $cost >= $best_cost} continue
          if {[spare_span_fits $spans_a $x [expr {$x + $width}]] &&
              [spare_span_fits $spans_b $x [expr {$x + $width}]]} {
            set best [list $index $x]
            set best_cost $cost
          }
        }
      }
    }
    if {$best eq ""} {
      error "spares: no room for group $name near [ord::dbu_to_microns $gx] [ord::dbu_to_microns $gy] um"
    }
    lassign $best index x

    # Create the tie net and the cells, row by row
    set tie_net [odb::dbNet_create $block ${name}_low]
    set created {}
    foreach line {0 1} {
      set row [lindex $free [expr {$index + $line}] 0]
      set y [[$row getBBox] yMin]
      set cursor $x
      foreach {kind master} [lindex $rows_of_group $line] {
        set inst [odb::dbInst_create $block $master ${name}_$kind]
        $inst setOrient [$row getOrient]
        $inst setLocation $cursor $y
        $inst setPlacementStatus FIRM
        incr cursor [$master getWidth]
        lappend created $kind $inst
      }
    }

    # Tie the inputs low, clock the flop and join it to the scan enable
    foreach {kind inst} $created {
      if {$kind eq "tie"} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal]} { $iterm connect $tie_net }
        }
        $inst setDoNotTouch 1
      } elseif {$kind eq "flop"} {
        [$inst findITerm D] connect $tie_net
        [$inst findITerm SE] connect $enable_net
        [$inst findITerm CLK] connect [[$block findBTerm $clock] getNet]
      } else {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} { $iterm connect $tie_net }
        }
        $inst setDoNotTouch 1
      }
    }

    $tie_net setDoNotTouch 1

    # Take the group's sites out of the free rows
    foreach line {0 1} {
      set entry [lindex $free [expr {$index + $line}]]
      set spans {}
      foreach span [lindex $entry 1] {
        lassign $span sx0 sx1
        if {$x + $width <= $sx0 || $x >= $sx1} {
          lappend spans $span
          continue
        }
        if {$x > $sx0} { lappend spans [list $sx0 $x] }
        if {$x + $width < $sx1} { lappend spans [list [expr {$x + $width}] $sx1] }
      }
      lset free [expr {$index + $line}] [list [lindex $entry 0] $spans]
    }
    incr placed [expr {[llength $created] / 2}]
    puts [format "spares: %s at %.2f %.2f um, %d cells%s" $name [ord::dbu_to_microns $x] \
      [ord::dbu_to_microns [[[lindex $free $index 0] getBBox] yMin]] [expr {[llength $created] / 2}] \
      [expr {$clock eq "" ? "" : ", flop on $clock"}]]
  }
  global_connect
  puts "spares: [llength $plan] groups, $placed cells"
}

# Points of a grid of groups over a box, as {x y} centres: columns across the
# rows' own extent at each grid line, so that a line beside a macro spreads
# over the free part alone
proc spare_grid {box columns lines} {
  lassign $box x0 y0 x1 y1
  set block [ord::get_db_block]
  set points {}
  for {set line 0} {$line < $lines} {incr line} {
    set y [expr {$y0 + ($line + 0.5) * ($y1 - $y0) / $lines}]
    set y_dbu [expr {round($y * [$block getDbUnitsPerMicron])}]
    set low ""
    set high ""
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {$y_dbu < [$row_box yMin] || $y_dbu >= [$row_box yMax]} continue
      set rx0 [expr {max($x0, [ord::dbu_to_microns [$row_box xMin]])}]
      set rx1 [expr {min($x1, [ord::dbu_to_microns [$row_box xMax]])}]
      if {$rx1 <= $rx0} continue
      if {$low eq "" || $rx0 < $low} { set low $rx0 }
      if {$high eq "" || $rx1 > $high} { set high $rx1 }
    }
    if {$low eq ""} {
      error "spares: no row at y = $y um"
    }
    for {set column 0} {$column < $columns} {incr column} {
      lappend points [list [expr {$low + ($column + 0.5) * ($high - $low) / $columns}] $y]
    }
  }
  return $points
}
