# Partition abstract for the level above

# One session writes the timing view of one corner, with only that corner's
# libraries loaded. With several corners in one session the fast view takes
# the slow clock-to-output and hides hold misses at the top.
set platform_dir $::env(PLATFORM_DIR)
set design $::env(DESIGN)
set corner $::env(ABSTRACT_CORNER)
set out_dir $::env(ABSTRACT_DIR)
file mkdir $out_dir

# Read the technology, the cells of every flavour and the macros
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $::env(MACRO_NAMES) {
  read_lef $platform_dir/lef/$macro.lef
}

# Read this corner alone
foreach lib $::env(ABSTRACT_LIBS) {
  read_liberty $lib
}

read_db $::env(ABSTRACT_DB)
puts "abstract: $design from $::env(ABSTRACT_DB) at the $corner corner"

# Read the partition's constraints without their driving cells. A driving
# cell on the clock port would be counted into every arc of the view, and
# the level above gives each pin its own driver anyway.
set sdc_in [open $::env(ABSTRACT_SDC)]
set kept [lmap line [split [read $sdc_in] \n] {
  expr {[string match "set_driving_cell*" [string trim $line]] ? [continue] : $line}
}]
close $sdc_in
set views_sdc $out_dir/$design.views.sdc
set sdc_out [open $views_sdc w]
puts $sdc_out "# Written by flow/common/abstract.tcl from $::env(ABSTRACT_SDC), without driving cells"
puts $sdc_out [join $kept \n]
close $sdc_out
read_sdc $views_sdc
source $platform_dir/setRC.tcl

# Time the clock through the partition's own tree, so that the view carries
# its insertion delay and the level above can balance against it
set_propagated_clock [all_clocks]

# Time a routed database on its extracted wires, as the partition's own
# sign-off does, and an earlier one on wires estimated from placement. The
# extraction rules have one corner, so every view reads the same file.
if {[info exists ::env(ABSTRACT_SPEF)] && $::env(ABSTRACT_SPEF) ne ""} {
  read_spef $::env(ABSTRACT_SPEF)
  puts "abstract: extracted wires from $::env(ABSTRACT_SPEF)"
} elseif {[catch {estimate_parasitics -placement} message]} {
  puts "abstract: no placement parasitics ($message), timing with ideal wires"
} else {
  puts "abstract: wires estimated from placement"
}
report_worst_slack -max
report_worst_slack -min

# Rectangles of a LEF's OBS section, or of its signal pins: a dict of layer
# to rectangles
proc lef_obstructions {text} {
  set section [string range $text [string first "\n  OBS" $text] [string first "\n  END" $text [string first "\n  OBS" $text]]]
  lef_rectangles $section
}

proc lef_pin_shapes {text} {
  set found {}
  set pins [string range $text [string first "\n  PIN" $text] [string first "\n  OBS" $text]]
  foreach pin [lrange [split [string map [list "\n  PIN " \x01] $pins] \x01] 1 end] {
    if {[string match "*USE SIGNAL*" $pin]} {
      dict for {layer boxes} [lef_rectangles $pin] {
        dict lappend found $layer {*}$boxes
      }
    }
  }
  return $found
}

proc lef_rectangles {section} {
  set found {}
  foreach line [split $section \n] {
    if {[regexp {LAYER (\S+) ;} $line -> layer]} continue
    if {[regexp {RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
      dict lappend found $layer [list $x0 $y0 $x1 $y1]
    }
  }
  return $found
}

# Write the physical view. Each layer is obstructed over the whole outline,
# as the level above must not route through the partition, but the pin layer
# and its neighbours carry the partition's own shapes along the north pin
# edge. Obstructed up to the edge, and 23 nm past it where the edge rails
# stand, the pins could not be reached from outside without a short.
proc write_pin_edge_lef {path} {
  global pin_edge_layers pin_edge_strip
  write_abstract_lef -bloat_occupied_layers $path.bloated

  # Take the strip's shapes unbloated where blockages fill the strip, so
  # that the gaps that they leave at the pins stay open in the view
  set blocked 0
  foreach obstruction [[ord::get_db_block] getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] in $pin_edge_layers} { set blocked 1 }
  }
  if {$blocked} {
    write_abstract_lef -bloat_factor 0 $path.shapes
  } else {
    write_abstract_lef $path.shapes
  }
  set bloated [read [set channel [open $path.bloated]]]
  close $channel
  set shapes [read [set channel [open $path.shapes]]]
  close $channel
  regexp {SIZE (\S+) BY (\S+) ;} $bloated -> width height
  set cut [expr {$height - $pin_edge_strip}]
  set obstructions [lef_obstructions $bloated]
  set edge_shapes [lef_obstructions $shapes]
  set pins [lef_pin_shapes $bloated]
  set lines [list "  OBS"]
  dict for {layer boxes} $obstructions {
    lappend lines "    LAYER $layer ;"
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$layer in $pin_edge_layers} {
        set y1 $cut
      }
      lappend lines [format "     RECT  %s %s %s %s ;" $x0 $y0 $x1 $y1]
    }
    if {$layer ni $pin_edge_layers || ![dict exists $edge_shapes $layer]} continue
    foreach box [dict get $edge_shapes $layer] {
      lassign $box x0 y0 x1 y1
      if {$y1 <= $cut || [overlaps_pin $box $layer $pins]} continue
      lappend lines [format "     RECT  %s %s %s %s ;" $x0 [expr {max($y0, $cut)}] $x1 $y1]
    }
  }
  set start [string first "\n  OBS" $bloated]
  set end [string first "\n  END" $bloated $start]
  set channel [open $path w]
  puts -nonewline $channel "[string range $bloated 0 $start][join $lines \n][string range $bloated $end end]"
  close $channel
  file delete $path.bloated $path.shapes
}
# Leave out a shape that runs on from a north pin within the pin's own
# width: it is the pin's wire inside the partition, and as an obstruction it would
# break the end-of-line rule of every wire that reaches the pin
proc overlaps_pin {box layer pins} {
  if {![dict exists $pins $layer]} { return 0 }
  lassign $box x0 y0 x1 y1
  foreach pin [dict get $pins $layer] {
    lassign $pin px0 py0 px1 py1
    if {$x0 >= $px0 && $x1 <= $px1 && $y0 < $py1 && $py0 < $y1} { return 1 }
  }
  return 0
}

set pin_edge_layers {M4 M5 M6}
set pin_edge_strip 1.0

# Write the timing view, and the physical view once
write_timing_model -library_name ${design}_$corner $out_dir/${design}_$corner.lib
puts "abstract: wrote $out_dir/${design}_$corner.lib"
if {[info exists ::env(ABSTRACT_LEF)] && $::env(ABSTRACT_LEF)} {
  write_pin_edge_lef $out_dir/$design.lef
  puts "abstract: wrote $out_dir/$design.lef"
}
