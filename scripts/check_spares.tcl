#!/usr/bin/env tclsh
# Spare cell check

# Usage: check_spares.tcl SETTINGS DEF GROUPS FLOPS DISTANCE_UM EDGES
# GROUPS and FLOPS are the planned counts, DISTANCE_UM the farthest that any
# logic cell may stand from a group's centre, and EDGES the pin strips
# (north, south) that no spare cell may enter.
source [file join [file dirname [info script]] def_read.tcl]
lassign $argv settings def_path groups flops distance edges
if {$distance eq ""} {
  puts "FAIL: cannot run, usage: check_spares.tcl SETTINGS DEF GROUPS FLOPS DISTANCE_UM EDGES"
  exit 2
}
need_file $settings
source $settings
set platform $env(PLATFORM_DIR)
set sizes [lef_sizes [lmap flavour {R L SL} { file join $platform lef asap7sc7p5t_28_${flavour}_1x_220121a.lef }]]
set def [def_read $def_path]
lassign [dict get $def die] die_x0 die_y0 die_x1 die_y1
set failures 0

# Sort the spare cells into groups and kinds
set kinds [concat [dict keys $spare_cells] flop tie]
set members {}
set counts {}
dict for {name component} [dict get $def components] {
  if {![regexp {^spare_(\d+)_(\w+)$} $name -> group kind]} continue
  lassign $component master x y
  if {![dict exists $sizes $master]} {
    puts "FAIL: cannot run, no size for $master"
    exit 2
  }
  lassign [dict get $sizes $master] width height
  dict lappend members $group [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
  dict incr counts $kind
  set expected [expr {$kind eq "flop" ? $spare_flop : $kind eq "tie" ? $spare_tie :
                      [dict exists $spare_cells $kind] ? [dict get $spare_cells $kind] : ""}]
  if {$master ne $expected} {
    puts "FAIL: $name is $master, the plan gives [expr {$expected eq {} ? {no such kind} : $expected}]"
    incr failures
  }
}

# Compare the counts with the plan
puts "check: [dict size $members] spare groups in [file tail $def_path]"
foreach kind $kinds {
  set found [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
  set planned [expr {$kind eq "flop" ? $flops : $groups}]
  puts [format "check:   %-6s %3d of %3d" $kind $found $planned]
  if {$found != $planned} {
    puts "FAIL: $found spare cells of kind $kind, the plan has $planned"
    incr failures
  }
}
if {[dict size $members] != $groups} {
  puts "FAIL: [dict size $members] spare groups, the plan has $groups"
  incr failures
}

# Keep every spare cell out of the pin strips
set strip [expr {[info exists pin_strip_depth] ? $pin_strip_depth : 1.0}]
set in_strip 0
dict for {group boxes} $members {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {("north" in $edges && $y1 > $die_y1 - $strip + 1e-6) || ("south" in $edges && $y0 < $die_y0 + $strip - 1e-6)} {
      puts "FAIL: a cell of spare group $group stands in a pin strip at [format {%.2f %.2f} $x0 $y0] um"
      incr in_strip
    }
  }
}
incr failures $in_strip
puts "check: [expr {$in_strip ? $in_strip : {no}}] spare cells in the [join $edges { and }] pin strips"

# Measure each logic cell's distance to the nearest group centre
set centres {}
dict for {group boxes} $members {
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]
  lappend centres [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}
if {![llength $centres]} {
  puts "FAIL: no spare group to measure from"
  exit 1
}
set distances {}
set farthest ""
dict for {name component} [dict get $def components] {
  lassign $component master x y
  if {[string match spare_* $name] || [regexp {^(TAPCELL|FILLER|DECAP|fake|hpt_bank)} $master]} continue
  if {![dict exists $sizes $master]} continue
  lassign [dict get $sizes $master] width height
  set cx [expr {$x + $width / 2}]
  set cy [expr {$y + $height / 2}]
  set nearest ""
  foreach centre $centres {
    set d [expr {abs($cx - [lindex $centre 0]) + abs($cy - [lindex $centre 1])}]
    if {$nearest eq "" || $d < $nearest} { set nearest $d }
  }
  lappend distances $nearest
  if {$farthest eq "" || $nearest > [lindex $farthest 0]} {
    set farthest [list $nearest $name $cx $cy]
  }
}
set distances [lsort -real $distances]
set median [lindex $distances [expr {[llength $distances] / 2}]]
puts [format "FIGURE spare_distance_max_um %.1f" [lindex $farthest 0]]
puts [format "FIGURE spare_distance_median_um %.1f" $median]
puts [format "check: %d logic cells, the farthest %s at %.1f %.1f um" \
  [llength $distances] [lindex $farthest 1] [lindex $farthest 2] [lindex $farthest 3]]
if {[lindex $farthest 0] > $distance} {
  puts [format "FAIL: %s stands %.1f um from the nearest spare group, over %.1f um" \
    [lindex $farthest 1] [lindex $farthest 0] $distance]
  incr failures
}

# Read the input pins of each spare master from the cell LEFs
set inputs {}
foreach flavour {R L SL} {
  set channel [open [file join $platform lef asap7sc7p5t_28_${flavour}_1x_220121a.lef]]
  set master ""
  set pin ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^MACRO\s+(\S+)} $line -> master]} continue
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
    if {[regexp {^\s*DIRECTION\s+INPUT} $line] && $master ne "" && $pin ne ""} {
      dict lappend inputs $master $pin
    }
  }
  close $channel
}

# Read the spare cells' connections from the nets
set pin_nets {}
set channel [open $def_path]
set in_nets 0
set statement ""
while {[gets $channel line] >= 0} {
  if {!$in_nets} {
    if {[regexp {^NETS\s} $line]} { set in_nets 1 }
    continue
  }
  if {[regexp {^END NETS} $line]} break
  append statement " " $line
  if {![string match {*;*} $line]} continue
  if {[regexp {^\s*-\s+(\S+)(.*)$} $statement -> net rest]} {
    set rest [lindex [split $rest +] 0]
    foreach {- inst pin} [regexp -all -inline {\(\s*(spare_\S+)\s+(\S+)\s*\)} $rest] {
      dict set pin_nets $inst $pin $net
    }
  }
  set statement ""
}
close $channel

# Count the spares that a change uses, by kind and group: a gate whose
# output drives a net, or a flop whose data input is off the tie net. A used
# gate has every input on a net, the tie included, and an unused one every
# input on its group's tie net.
set used {}
set used_groups {}
dict for {name component} [dict get $def components] {
  if {![regexp {^spare_(\d+)_(\w+)$} $name -> group kind]} continue
  if {$kind eq "tie"} continue
  set master [lindex $component 0]
  set tie spare_${group}_low
  set nets [expr {[dict exists $pin_nets $name] ? [dict get $pin_nets $name] : {}}]
  if {$kind eq "flop"} {
    set is_used [expr {[dict exists $nets D] && [dict get $nets D] ne $tie}]
  } else {
    set is_used [expr {[dict exists $nets Y]}]
  }
  if {$is_used} {
    dict incr used $kind
    dict lappend used_groups $group $kind
  }
  if {$kind eq "flop"} continue
  foreach pin [dict get $inputs $master] {
    if {![dict exists $nets $pin]} {
      puts "FAIL: input $pin of $name is open"
      incr failures
    } elseif {!$is_used && [dict get $nets $pin] ne $tie} {
      puts "FAIL: input $pin of the unused $name is on [dict get $nets $pin], not on its tie net"
      incr failures
    }
  }
}
set total_used 0
foreach kind [lrange $kinds 0 end-1] {
  set planned [expr {$kind eq "flop" ? $flops : $groups}]
  set taken [expr {[dict exists $used $kind] ? [dict get $used $kind] : 0}]
  incr total_used $taken
  if {$taken} {
    puts [format "check:   %-6s %3d used, %3d left" $kind $taken [expr {$planned - $taken}]]
  }
}
foreach group [lsort -integer [dict keys $used_groups]] {
  puts "check:   group [scan $group %d] gives [join [dict get $used_groups $group] {, }]"
}
puts "FIGURE spare_cells_used $total_used"
puts "check: $total_used spare cells used by a change"

if {$failures} {
  puts "FAIL: $failures faults in the spare cells"
  exit 1
}
puts [format "PASS: %d spare groups as planned, none in a pin strip, every logic cell within %.1f um of one" \
  [dict size $members] $distance]
