#!/usr/bin/env tclsh
# Channel width check at the top

# Usage: check_channels.tcl BANK_DEF TOP_DEF [LIMIT_UM]
source [file join [file dirname [info script]] def_read.tcl]
lassign $argv bank_def top_def limit
if {$limit eq ""} { set limit 10.0 }

# Find the banks and the center column
set top [def_read $top_def]
set floorplan [center_column $top [def_read $bank_def]]
dict with floorplan {}
lassign [lindex $banks 3] west_name - west_edge
lassign [lindex $banks 4] east_name east_edge

# Measure each channel: neighbours on each side, and the banks beside the column
set channels {}
foreach index {0 1 2 4 5 6} {
  lassign [lindex $banks $index] west - west_x1
  lassign [lindex $banks [expr {$index + 1}]] east east_x0
  lappend channels "$west to $east" [expr {$east_x0 - $west_x1}]
}
lappend channels "$west_name to the column" [expr {[lindex $column 0] - $west_edge}]
lappend channels "the column to $east_name" [expr {$east_edge - [lindex $column 1]}]

set failures 0
set widest 0.0
foreach {label width} $channels {
  set widest [expr {max($widest, $width)}]
  if {$width > $limit || $width < 0} {
    puts [format "FAIL: channel %s is %.3f um, outside 0 to %.0f um" $label $width $limit]
    incr failures
  } else {
    puts [format "pass: channel %s is %.3f um" $label $width]
  }
}
puts [format "FIGURE channel_max_um %.3f" $widest]
if {$failures} {
  puts "FAIL: $failures channels are wider than $limit um or overlap"
  exit 1
}
puts [format "PASS: every channel is at most %.0f um (widest %.3f um)" $limit $widest]
