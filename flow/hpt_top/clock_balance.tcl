# Clock balance measures

# Read a table of the bank's clock pin from its view: index and rise values
proc view_table {lib_file kind} {
  set text [read [set channel [open $lib_file]]]
  close $channel
  set at [string first "pin(\"clk_core\")" $text]
  set at [string first "timing_type : $kind;" $text $at]
  if {$at < 0} { error "clock: $lib_file has no $kind on clk_core" }
  regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values
  set start [string first "lu_table_template($template)" $text]
  regexp -start $start {index_1\("([^"]+)"\)} $text -> index
  list [split $index ,] [split $values ,]
}

# Interpolate a one-dimensional table, holding its end values
proc table_value {table x} {
  lassign $table index values
  if {$x <= [lindex $index 0]} { return [lindex $values 0] }
  for {set i 1} {$i < [llength $index]} {incr i} {
    set x1 [lindex $index $i]
    if {$x <= $x1 || $i == [llength $index] - 1} {
      set x0 [lindex $index [expr {$i - 1}]]
      set y0 [lindex $values [expr {$i - 1}]]
      set y1 [lindex $values $i]
      return [expr {$y0 + ($y1 - $y0) * (min($x, $x1) - $x0) / ($x1 - $x0)}]
    }
  }
}

# Mid arrival of a rising clock at a pin, at one scene where several are
# loaded
proc mid_arrival {pin {scene ""}} {
  if {$scene eq ""} {
    return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
  }
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  regexp {\^\) r ([-\d.]+):([-\d.]+)} $text -> early late
  expr {($early + $late) / 2}
}

# Collect the registers of a clock, leaving out clock gates and banks
proc clock_registers {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} continue
    lappend pins $pin
  }
  return $pins
}

proc arrival_summary {pins {scene ""}} {
  set times [lmap pin $pins { mid_arrival $pin $scene }]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  list [llength $times] [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]
}

# Insertion delay inside a bank at the slew on its clock pin, midway
# between the view's early and late tables
proc bank_insertion {pin lib_file} {
  set slew [get_property $pin slew_max_rise]
  expr {([table_value [view_table $lib_file min_clock_tree_path] $slew] +
         [table_value [view_table $lib_file max_clock_tree_path] $slew]) / 2}
}

# Mean arrival of a clock at the top's own registers
proc register_mean {clock {scene ""}} {
  lindex [arrival_summary [clock_registers $clock] $scene] 2
}

# Delay of a buffer of the clock tree at one scene
proc stage_delay {buffer scene} {
  expr {[mid_arrival [get_pins $buffer/Y] $scene] - [mid_arrival [get_pins $buffer/A] $scene]}
}

# Take a hand-placed clock buffer out and return the net that now carries
# its loads, whose wires must be routed again
proc remove_clock_buffer {buffer} {
  set load [lindex [get_pins -of_objects [get_nets -of_objects [get_pins $buffer/Y]] -filter "direction == input"] 0]
  unset_dont_touch [get_cells $buffer]
  remove_buffers [list $buffer]
  get_full_name [get_nets -of_objects $load]
}
