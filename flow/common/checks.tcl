# Flow checks shared by the levels

# Fail on any timing endpoint that no constraint reaches
proc check_constrained {} {
  with_output_to_variable text { check_setup -unconstrained_endpoints }
  if {[string trim $text] ne ""} {
    puts $text
    error "check: unconstrained endpoints"
  }
  puts "check: every endpoint is constrained"
}

# Fail on a macro that is not fixed, off the manufacturing grid, outside the
# die or on top of another macro
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
  set die [$block getDieArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "check: macro $name is not fixed"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      error "check: macro $name is off the manufacturing grid"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      error "check: macro $name lies outside the die"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        error "check: macros $name and $other overlap"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  puts "check: [expr {[llength $boxes] / 2}] macros are fixed, on grid, inside the die and apart"
}

# Fail on a supply pin of any instance that is on no supply net, or on a
# supply net whose grid is broken. Cells reach the rails only once they are
# legalized, so before that only the grid itself is checked.
proc check_supplies {nets {legal 1}} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ni $nets} {
        puts "check: [$inst getName]/[[$iterm getMTerm] getName] is on no supply"
        incr open
      }
    }
  }
  if {$open} {
    error "check: $open supply pins are unconnected"
  }
  foreach net $nets {
    if {$legal} {
      check_power_grid -net $net
    } else {
      check_power_grid -net $net -floorplanning
    }
  }
  puts "check: every supply pin is on [join $nets { or }], and the grid reaches them"
}
