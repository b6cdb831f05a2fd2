# Bank pins on the north edge

# Collect the M5 supply straps that reach the north edge, and keep a free
# track between them and any pin
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer $pin_layer]
set tracks [lmap x [[$block findTrackGrid $layer] getGridX] { ord::dbu_to_microns $x }]
set clearance [expr {[ord::dbu_to_microns [$layer getSpacing]] + [ord::dbu_to_microns [$layer getWidth]] / 2 + [ord::dbu_to_microns [$layer getPitch]]}]
set straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne $layer} continue
      if {[ord::dbu_to_microns [$wire yMax]] < $die_height - $pin_depth - $clearance} continue
      lappend straps [list [ord::dbu_to_microns [$wire xMin]] [ord::dbu_to_microns [$wire xMax]]]
    }
  }
}

# Expand the buses into bits, lowest bit to the west
set pin_order {}
foreach {group ports} $pin_groups {
  set bits {}
  foreach port $ports {
    set terms [lsort -dictionary [lmap term [$block getBTerms] {
      set name [$term getName]
      expr {$name eq $port || [string first "$port\[" $name] == 0 ? $name : [continue]}
    }]]
    if {![llength $terms]} {
      error "pins: no port $port"
    }
    lappend bits {*}$terms
  }
  lappend pin_order $group $bits
}

# Step along the M5 tracks, skipping the straps
proc pin_tracks {start_track} {
  upvar #0 pin_order pin_order straps straps tracks tracks \
    clearance clearance pin_pitch_tracks step pin_group_gap_tracks gap
  set track $start_track
  set places {}
  foreach {group bits} $pin_order {
    foreach bit $bits {
      while 1 {
        set x [lindex $tracks $track]
        if {$x eq ""} {
          error "pins: the north edge has no track left for $bit"
        }
        set clear 1
        foreach strap $straps {
          if {$x > [lindex $strap 0] - $clearance && $x < [lindex $strap 1] + $clearance} {
            set clear 0
          }
        }
        if {$clear} break
        incr track
      }
      lappend places $bit $x
      incr track $step
    }
    incr track [expr {$gap - $step}]
  }
  return $places
}

# Centre the row of pins on the edge
set trial [pin_tracks 0]
set span [expr {[lindex $trial end] - [lindex $trial 1]}]
set start [expr {int(($die_width - $span) / 2 / ([lindex $tracks 1] - [lindex $tracks 0]))}]
set places [pin_tracks $start]
if {[lindex $places end] eq "" || [lindex $places end] > $die_width - 1.0} {
  error "pins: the pins need [format %.1f $span] um, more than the north edge"
}

set y [expr {$die_height - $pin_depth / 2}]
foreach {bit x} $places {
  place_pin -pin_name $bit -layer $pin_layer -location [list $x $y] \
    -pin_size [list [ord::dbu_to_microns [$layer getWidth]] $pin_depth]
}
puts "pins: [expr {[llength $places] / 2}] pins on $pin_layer from [format %.3f [lindex $places 1]] to [format %.3f [lindex $places end]] um"
