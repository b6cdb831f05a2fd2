# Top pins by interface and edge

set layer [[ord::get_db_tech] findLayer $pin_layer]
set track_offset 0.012
set pin_depth 0.192
set pin_width [ord::dbu_to_microns [$layer getWidth]]

# Collect the M7 straps, under which the grid's via stacks reach M5, and keep
# a track of clearance from them
set m7 [[ord::get_db_tech] findLayer M7]
set straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $m7} continue
      lappend straps [list [expr {[ord::dbu_to_microns [$wire xMin]] - 2 * $m5_pitch}] \
        [expr {[ord::dbu_to_microns [$wire xMax]] + 2 * $m5_pitch}]]
    }
  }
}
set straps [lsort -unique $straps]

proc clear_of_straps {x} {
  global straps
  foreach strap $straps {
    if {$x > [lindex $strap 0] && $x < [lindex $strap 1]} { return 0 }
  }
  return 1
}

# Expand ports into bits, lowest bit first
proc port_bits {ports} {
  global block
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
  return $bits
}

# Place a row of pins on an edge from x_start eastward, each on an M5 track,
# and return the place of the last. With place 0 the row is only measured.
proc place_pin_row {bits x_start pitch edge {place 1}} {
  global layer pin_width pin_depth die_height m5_pitch track_offset
  set y [expr {$edge eq "north" ? $die_height - $pin_depth / 2 : $pin_depth / 2}]
  set x $x_start
  foreach bit $bits {
    set track_x [expr {round(($x - $track_offset) / $m5_pitch) * $m5_pitch + $track_offset}]
    while {![clear_of_straps $track_x]} {
      set track_x [expr {$track_x + $m5_pitch}]
      set x [expr {$x + $m5_pitch}]
    }
    if {$place} {
      place_pin -pin_name $bit -layer [$layer getName] -location [list $track_x $y] \
        -pin_size [list $pin_width $pin_depth]
    }
    set x [expr {$x + $pitch}]
  }
  return [expr {$x - $pitch}]
}

# North edge: stream 0 west of the middle, the clocks and resets at the
# middle, and stream 1 east of it, all in the middle third
set clock_bits [port_bits {clk_axil clk_core rst_core_n rst_axil_n}]
set stream0_bits [port_bits {acc0_valid acc0_write acc0_addr}]
set stream1_bits [port_bits {acc1_valid acc1_write acc1_addr}]
set clock_span [expr {([llength $clock_bits] - 1) * $access_pin_pitch}]
set clock_start [expr {$die_width / 2 - $clock_span / 2}]
set stream0_start [expr {$clock_start - 2 * $access_pin_pitch - [llength $stream0_bits] * $access_pin_pitch}]
set stream1_start [expr {$clock_start + $clock_span + 3 * $access_pin_pitch}]
place_pin_row $clock_bits $clock_start $access_pin_pitch north
place_pin_row $stream0_bits $stream0_start $access_pin_pitch north
set north_end [place_pin_row $stream1_bits $stream1_start $access_pin_pitch north]
if {$stream0_start < $die_width / 3 || $north_end > 2 * $die_width / 3} {
  error "pins: the access pins leave the middle third of the north edge"
}
puts [format "pins: north edge from %.2f to %.2f um, middle third %.2f to %.2f um" \
  $stream0_start $north_end [expr {$die_width / 3}] [expr {2 * $die_width / 3}]]

# South edge: hot-page port under the push unit, then events, scan and the
# register slave, centred under the column with the tracks that the
# straps take counted in
set south_bits [port_bits {hot_valid hot_ready hot_score hot_page evt_lookup scan_en scan_in scan_out
  axil_awvalid axil_awready axil_awaddr axil_wvalid axil_wready axil_wdata
  axil_bvalid axil_bready axil_bresp axil_arvalid axil_arready axil_araddr
  axil_rvalid axil_rready axil_rdata axil_rresp}]
set south_start [expr {$die_width / 2}]
foreach pass {1 2} {
  set south_span [expr {[place_pin_row $south_bits $south_start $south_pin_pitch south 0] - $south_start}]
  set south_start [expr {$die_width / 2 - $south_span / 2}]
}
set south_end [place_pin_row $south_bits $south_start $south_pin_pitch south]
if {$south_start < $column_x0 || $south_end > $column_x1} {
  error "pins: the south pins leave the span of the center column"
}
puts [format "pins: south edge from %.2f to %.2f um, column %.2f to %.2f um" \
  $south_start $south_end $column_x0 $column_x1]
puts "pins: [llength [concat $clock_bits $stream0_bits $stream1_bits $south_bits]] pins placed"
