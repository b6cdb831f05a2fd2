# Top abstract for chip integration

# One session writes the timing view of one corner, with only that corner's
# libraries and the bank's view of the same corner loaded
set platform_dir $::env(PLATFORM_DIR)
set corner $::env(ABSTRACT_CORNER)
set out_dir $::env(ABSTRACT_DIR)
file mkdir $out_dir

# Read the technology, the cells and the bank
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $::env(BANK_LEF)

# Read this corner alone
foreach lib $::env(ABSTRACT_LIBS) {
  read_liberty $lib
}
read_liberty $::env(BANK_LIB)

read_db $::env(ABSTRACT_DB)
set design [[ord::get_db_block] getName]
puts "abstract: $design from $::env(ABSTRACT_DB) at the $corner corner, bank view $::env(BANK_LIB)"

# Read the constraints without their driving cells, which would otherwise be
# counted into every arc of the view. The port budgets count from the mean
# clock arrival, as in sign-off, so that the slack below can be held against
# sign-off's. The view does not depend on them.
set sdc_in [open $::env(ABSTRACT_SDC)]
set kept [lmap line [split [read $sdc_in] \n] {
  expr {[string match "set_driving_cell*" [string trim $line]] ? [continue] : $line}
}]
close $sdc_in
set views_sdc $out_dir/$design.views.sdc
set sdc_out [open $views_sdc w]
puts $sdc_out "# Written by flow/hpt_top/abstract.tcl from $::env(ABSTRACT_SDC), without driving cells"
puts $sdc_out [join $kept \n]
close $sdc_out
set ::clock_tree_built 1
read_sdc $views_sdc
source $platform_dir/setRC.tcl

# Time the clocks through the top's trees and the banks' own insertion, on
# the extracted wires of the final layout. The extraction rules have one
# corner, so every view reads the same file.
set_propagated_clock [all_clocks]
read_spef $::env(ABSTRACT_SPEF)
puts "abstract: extracted wires from $::env(ABSTRACT_SPEF)"
report_worst_slack -max
report_worst_slack -min

# Sections of a LEF written by the tool: the text of each PIN by name, and
# the rectangles of the OBS section by layer
proc lef_pins {text} {
  set found {}
  set start [string first "\n  PIN " $text]
  set end [string first "\n  OBS" $text]
  if {$end < 0} {
    set end [string first "\nEND [lindex [regexp -inline {MACRO (\S+)} $text] 1]" $text]
  }
  foreach pin [lrange [split [string map [list "\n  PIN " \x01] [string range $text $start $end-1]] \x01] 1 end] {
    dict set found [lindex $pin 0] "  PIN $pin"
  }
  return $found
}

proc lef_obstructions {text} {
  set start [string first "\n  OBS" $text]
  if {$start < 0} { return {} }
  lef_rectangles [string range $text $start [string first "\n  END" $text $start]]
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

# Shapes of a supply net's straps on one layer, in microns
proc strap_boxes {name layer} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "abstract: no net $name"
  }
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
      lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        expr {double($value) / $units}
      }]
    }
  }
  return [lsort -unique $boxes]
}

proc format_box {box} {
  format "%.3f %.3f %.3f %.3f" {*}$box
}

# Leave out a shape that runs on from a pin within the pin's own width: it
# is the pin's wire inside the top, and as an obstruction it would break the
# end-of-line rule of every wire that reaches the pin
proc overlaps_pin {box layer pins} {
  if {![dict exists $pins $layer]} { return 0 }
  lassign $box x0 y0 x1 y1
  foreach pin [dict get $pins $layer] {
    lassign $pin px0 py0 px1 py1
    if {$x0 >= $px0 && $x1 <= $px1 && $y0 < $py1 && $py0 < $y1} { return 1 }
  }
  return 0
}

# Write the physical view. The supply pins are the M9 straps, where the
# parent's grid feeds the top, and M8 carries the other straps as
# obstructions. Every layer below M8 is obstructed over the whole outline,
# but the pin layer and its neighbours keep the top's own shapes in a strip
# along each edge with signal pins, since a blanket obstruction up to the
# edge would leave no legal way into a pin.
proc write_top_lef {path} {
  global pin_edge_layers pin_edge_strip supply_pin_layer strap_layer
  write_abstract_lef -bloat_occupied_layers $path.bloated
  write_abstract_lef -bloat_factor 0 $path.shapes
  set bloated [read [set channel [open $path.bloated]]]
  close $channel
  set shapes [read [set channel [open $path.shapes]]]
  close $channel
  file delete $path.bloated $path.shapes
  regexp {SIZE (\S+) BY (\S+) ;} $bloated -> width height

  # Find the signal pins and the edges that they stand on
  set pin_texts [lef_pins $bloated]
  set pins {}
  set edges {}
  dict for {name text} $pin_texts {
    if {[regexp {USE (POWER|GROUND)} $text]} continue
    dict for {layer boxes} [lef_rectangles $text] {
      dict lappend pins $layer {*}$boxes
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$y1 >= $height} { dict set edges north 1 }
        if {$y0 <= 0} { dict set edges south 1 }
      }
    }
  }
  set low [expr {[dict exists $edges south] ? $pin_edge_strip : -1e9}]
  set high [expr {[dict exists $edges north] ? $height - $pin_edge_strip : 1e9}]

  # Write the signal pins as the tool wrote them, and the supply pins over
  # the M9 straps
  set lines {}
  dict for {name text} $pin_texts {
    if {![regexp {USE (POWER|GROUND)} $text]} {
      lappend lines [string trimright $text \n]
    }
  }
  foreach {name use} {VDD POWER VSS GROUND} {
    set boxes [strap_boxes $name $supply_pin_layer]
    if {![llength $boxes]} {
      error "abstract: $name has no strap on $supply_pin_layer"
    }
    lappend lines "  PIN $name" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT" "      LAYER $supply_pin_layer ;"
    foreach box $boxes {
      lappend lines "        RECT  [format_box $box] ;"
    }
    lappend lines "    END" "  END $name"
    puts "abstract: $name pin has [llength $boxes] shapes on $supply_pin_layer"
  }

  # Obstruct the layers below the straps, leaving the edge strips to the
  # top's own shapes on the pin layers
  set edge_shapes [lef_obstructions $shapes]
  lappend lines "  OBS"
  dict for {layer boxes} [lef_obstructions $bloated] {
    if {$layer in [list $strap_layer $supply_pin_layer]} continue
    lappend lines "    LAYER $layer ;"
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$layer in $pin_edge_layers} {
        set y0 [expr {max($y0, $low)}]
        set y1 [expr {min($y1, $high)}]
      }
      lappend lines "     RECT  [format_box [list $x0 $y0 $x1 $y1]] ;"
    }
    if {$layer ni $pin_edge_layers || ![dict exists $edge_shapes $layer]} continue
    foreach box [dict get $edge_shapes $layer] {
      lassign $box x0 y0 x1 y1
      if {($y0 >= $low && $y1 <= $high) || [overlaps_pin $box $layer $pins]} continue
      if {$y1 > $high} {
        lappend lines "     RECT  [format_box [list $x0 [expr {max($y0, $high)}] $x1 $y1]] ;"
      }
      if {$y0 < $low} {
        lappend lines "     RECT  [format_box [list $x0 $y0 $x1 [expr {min($y1, $low)}]]] ;"
      }
    }
  }

  # Obstruct the straps that are no pins
  lappend lines "    LAYER $strap_layer ;"
  foreach name {VDD VSS} {
    foreach box [strap_boxes $name $strap_layer] {
      lappend lines "     RECT  [format_box $box] ;"
    }
  }
  lappend lines "  END"

  # Keep the tool's header and end lines around the new sections
  set head_end [string first "\n  PIN " $bloated]
  set channel [open $path w]
  puts $channel [string range $bloated 0 $head_end-1]
  puts $channel [join $lines \n]
  puts $channel "END $::design"
  puts $channel "END LIBRARY"
  close $channel
}

set pin_edge_layers {M4 M5 M6}
set pin_edge_strip 1.0
set strap_layer M8
set supply_pin_layer M9

# Write the timing view, and the physical view once
write_timing_model -library_name ${design}_$corner $out_dir/${design}_$corner.lib
puts "abstract: wrote $out_dir/${design}_$corner.lib"
if {[info exists ::env(ABSTRACT_LEF)] && $::env(ABSTRACT_LEF)} {
  write_top_lef $out_dir/$design.lef
  puts "abstract: wrote $out_dir/$design.lef"
}
