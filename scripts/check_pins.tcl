#!/usr/bin/env tclsh
# Pin edge check at both levels

# Usage: check_pins.tcl BANK_DEF TOP_DEF
source [file join [file dirname [info script]] def_read.tcl]
lassign $argv bank_def top_def
set failures 0

# Find where a signal pin sits: its edge and its span along the edge
proc pin_place {def shapes} {
  lassign [dict get $def die] die_x0 die_y0 die_x1 die_y1
  set edges {}
  set xs {}
  foreach {layer box} $shapes {
    lassign $box x0 y0 x1 y1
    lappend edges [expr {abs($y1 - $die_y1) < 0.001 ? "north" : abs($y0 - $die_y0) < 0.001 ? "south" :
                         abs($x0 - $die_x0) < 0.001 ? "west" : abs($x1 - $die_x1) < 0.001 ? "east" : "inside"}]
    lappend xs $x0 $x1
  }
  list [lsort -unique $edges] [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]
}

# Hold every signal pin of a level to its rule: {patterns edge x0 x1 place}
proc check_level {level def rules} {
  global failures
  set counts {}
  dict for {name pin} [dict get $def pins] {
    lassign $pin direction use shapes
    if {$use in {POWER GROUND}} continue
    lassign [pin_place $def $shapes] edge low high
    set rule ""
    foreach {patterns wanted x0 x1 place} $rules {
      foreach pattern $patterns { if {[string match $pattern $name]} { set rule [list $wanted $x0 $x1 $place] } }
      if {$rule ne ""} break
    }
    if {$rule eq ""} {
      puts "FAIL: $level pin $name has no rule"
      incr failures
      continue
    }
    lassign $rule wanted x0 x1 place
    dict incr counts "$wanted edge, $place"
    if {$edge ne $wanted} {
      puts "FAIL: $level pin $name is on the [join $edge { and }] edge, not the $wanted edge"
      incr failures
    } elseif {$low < $x0 - 0.001 || $high > $x1 + 0.001} {
      puts [format "FAIL: %s pin %s lies at %.3f to %.3f um, outside the %s edge %s (%.3f to %.3f um)" \
        $level $name $low $high $wanted $place $x0 $x1]
      incr failures
    }
  }
  dict for {place count} $counts { puts "check: $level holds $count pins to the $place" }
}

# Bank: every pin on the north edge
set bank [def_read $bank_def]
lassign [dict get $bank die] x0 y0 x1 y1
check_level bank $bank [list * north $x0 $x1 "along its length"]

# Top: access pins in the middle third of the north edge, clocks and resets
# at its middle, and the rest on the south edge; the middle of either edge
# is the span of the center column
set top [def_read $top_def]
set floorplan [center_column $top $bank]
lassign [dict get $top die] x0 y0 x1 y1
lassign [dict get $floorplan column] column_x0 column_x1
set third [expr {($x1 - $x0) / 3}]
check_level top $top [list \
  {acc0_* acc1_*} north [expr {$x0 + $third}] [expr {$x1 - $third}] "middle third" \
  {clk_core clk_axil rst_core_n rst_axil_n} north $column_x0 $column_x1 "above the column" \
  {hot_* axil_* evt_lookup* scan_*} south $column_x0 $column_x1 "below the column"]

if {$failures} {
  puts "FAIL: $failures pins are off their edge or place"
  exit 1
}
puts "PASS: every pin is on its edge and in its place at both levels"
