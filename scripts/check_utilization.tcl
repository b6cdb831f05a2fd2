#!/usr/bin/env tclsh
# Bank utilization check

# Usage: check_utilization.tcl SETTINGS SCAN_DEF LAYOUT_DEF [TARGET_PCT]
source [file join [file dirname [info script]] def_read.tcl]
lassign $argv settings scan_def layout_def target
if {$target eq ""} { set target 52.0 }
set tolerance 1.0
need_file $settings
source $settings
set platform $env(PLATFORM_DIR)

# Read the cell and macro sizes
set lefs [lmap flavour {R L SL} { file join $platform lef asap7sc7p5t_28_${flavour}_1x_220121a.lef }]
foreach {master orient edge offset} $macro_plan { lappend lefs $platform/lef/$master.lef }
set sizes [lef_sizes $lefs]

# Sum the area of a layout's components: cells, taps, fill and macros
proc component_areas {def sizes} {
  set areas {cells 0.0 spares 0.0 taps 0.0 fill 0.0 macros 0.0}
  dict for {name component} [dict get $def components] {
    set master [lindex $component 0]
    if {![dict exists $sizes $master]} {
      puts "FAIL: cannot run, no size for $master"
      exit 2
    }
    lassign [dict get $sizes $master] width height
    set kind [expr {[string match fake* $master] ? "macros" : [string match TAPCELL* $master] ? "taps" :
                    [regexp {^(FILLER|DECAP)} $master] ? "fill" : [string match spare_* $name] ? "spares" : "cells"}]
    dict set areas $kind [expr {[dict get $areas $kind] + $width * $height}]
  }
  return $areas
}

# Take the core as the rows' extent, and cut out each macro with its halo
set scan [def_read $scan_def]
set layout [def_read $layout_def]
set rows [dict get $layout rows]
set core [list [tcl::mathfunc::min {*}[lmap row $rows { lindex $row 0 }]] [tcl::mathfunc::min {*}[lmap row $rows { lindex $row 1 }]] \
               [tcl::mathfunc::max {*}[lmap row $rows { lindex $row 2 }]] [tcl::mathfunc::max {*}[lmap row $rows { lindex $row 3 }]]]
lassign $core core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set zones {}
dict for {name component} [dict get $layout components] {
  lassign $component master x y orient
  if {![string match fake* $master]} continue
  lassign [dict get $sizes $master] width height
  if {$orient in {E W FE FW}} { lassign [list $height $width] width height }
  lappend zones [list [expr {max($core_x0, $x - $macro_keepout)}] [expr {max($core_y0, $y - $macro_keepout)}] \
                      [expr {min($core_x1, $x + $width + $macro_keepout)}] [expr {min($core_y1, $y + $height + $macro_keepout)}]]
}

# Add up the zones on a grid of their own edges, so that halos that overlap count once
set xs [lsort -real -unique [concat {*}[lmap zone $zones { list [lindex $zone 0] [lindex $zone 2] }]]]
set ys [lsort -real -unique [concat {*}[lmap zone $zones { list [lindex $zone 1] [lindex $zone 3] }]]]
set zone_area 0.0
foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
  foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
    set covered 0
    foreach zone $zones {
      lassign $zone zx0 zy0 zx1 zy1
      if {$x0 >= $zx0 && $x1 <= $zx1 && $y0 >= $zy0 && $y1 <= $zy1} { set covered 1 }
    }
    if {$covered} { set zone_area [expr {$zone_area + ($x1 - $x0) * ($y1 - $y0)}] }
  }
}

# Compare both figures
set scan_areas [component_areas $scan $sizes]
set layout_areas [component_areas $layout $sizes]
set free_area [expr {$core_area - $zone_area}]
set specified [expr {100.0 * [dict get $scan_areas cells] / $free_area}]
set with_spares [expr {100.0 * ([dict get $scan_areas cells] + [dict get $scan_areas spares]) / $free_area}]
set counted [expr {[dict get $layout_areas cells] + [dict get $layout_areas spares] + [dict get $layout_areas taps] + [dict get $layout_areas macros]}]
set with_macros [expr {100.0 * $counted / $core_area}]
puts [format "check: core %.1f um2, macros with halos %.1f um2, free %.1f um2" $core_area $zone_area $free_area]
puts [format "check: cells after scan %.1f um2; cells, taps and macros of the layout %.1f um2, without fill" \
  [dict get $scan_areas cells] $counted]
if {[dict get $scan_areas spares] > 0} {
  puts [format "check: spare cells %.1f um2, counted apart" [dict get $scan_areas spares]]
  puts [format "FIGURE utilization_with_spares_pct %.1f" $with_spares]
}
puts [format "FIGURE utilization_pct %.1f" $specified]
puts [format "FIGURE utilization_with_macros_pct %.1f" $with_macros]
if {abs($specified - $target) > $tolerance} {
  puts [format "FAIL: utilization %.1f%% is off the target of %.0f%% by more than %.0f point" $specified $target $tolerance]
  exit 1
}
set spare_note [expr {[dict get $scan_areas spares] > 0 ? [format "%.1f%% with spare cells, " $with_spares] : ""}]
puts [format "PASS: utilization %.1f%% is within %.0f point of %.0f%% (%s%.1f%% with the macros)" \
  $specified $tolerance $target $spare_note $with_macros]
