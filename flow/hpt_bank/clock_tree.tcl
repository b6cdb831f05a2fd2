# Bank clock tree

source flow/hpt_bank/setup_corners.tcl
open_stage 3_4_detail
read_flow_constraints
set_wire_rc -clock -layer $clock_wire_layer

# Buffer every data port, so that the level above sees one known cell at
# each pin
buffer_ports -inputs -outputs -buffer_cell $port_buffer
detailed_placement
global_connect

# Take the SRAM clock pins off the clock net. The tree builder would give
# them a macro tree of their own, clocked well apart from the registers.
set block [ord::get_db_block]
set clock_net [$block findNet clk_core]
set macro_clocks {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_clocks $iterm
  }
}
foreach iterm $macro_clocks {
  $iterm disconnect
}
puts "clock: [llength $macro_clocks] macro clock pins taken off clk_core"

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_slew $clock_max_slew

# Find the ungated leaf nets of the register tree: nets that clock
# registers alone and reach the clock port through tree buffers alone
proc ungated_leaf_nets {clock_net} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set registers 0
    set others 0
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} continue
      if {[string match *DFF* [[[$iterm getInst] getMaster] getName]] ||
          [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        incr registers
      } else {
        incr others
      }
    }
    if {!$registers || $others} continue
    set leaf_driver [$driver getInst]
    set inst $leaf_driver
    set gated 0
    while 1 {
      set master [[$inst getMaster] getName]
      if {![string match BUF* $master]} { set gated 1; break }
      set upstream [[$inst findITerm A] getNet]
      if {$upstream eq $clock_net} break
      set up_driver [$upstream getFirstOutput]
      if {$up_driver eq "NULL"} { set gated 1; break }
      set inst [$up_driver getInst]
    }
    if {!$gated} {
      lappend leaves $net $leaf_driver
    }
  }
  return $leaves
}

# Clock each SRAM from a buffer of its own, a copy of the nearest ungated
# leaf buffer on that leaf's input, so that the SRAM sees the edge with the
# registers around it. Hung on the leaf net itself, the SRAM clock pins
# load the leaf so much that its registers' clock slew breaks the limit.
set leaves [ungated_leaf_nets $clock_net]
puts "clock: [expr {[llength $leaves] / 2}] ungated leaf nets"
set macro_pins {}
foreach iterm $macro_clocks {
  dict lappend macro_pins [[$iterm getInst] getName] $iterm
}
set count 0
dict for {macro pins} $macro_pins {
  lassign [[lindex $pins 0] getAvgXY] found x y
  set best ""
  set best_distance 1e12
  foreach {net driver} $leaves {
    lassign [[$driver findITerm Y] getAvgXY] found dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  set buffer [odb::dbInst_create $block [$best getMaster] clkbuf_sram_$count]
  set net [odb::dbNet_create $block clknet_sram_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  puts "clock: $macro on [$buffer getName], a copy of [$best getName] [format %.1f [ord::dbu_to_microns $best_distance]] um away"
  incr count
}

# Legalize the tree's cells and report it
detailed_placement
check_placement -verbose
global_connect
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_latency
save_stage 4_1_cts
file mkdir $::env(BUILD_DIR)/reports
report_corner_timing $::env(BUILD_DIR)/reports/4_1_cts
