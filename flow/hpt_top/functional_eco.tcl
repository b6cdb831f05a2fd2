# Top ECO on the released routed database, under a changed bank

source flow/hpt_top/setup.tcl
read_db $::env(ECO_START_DB)
puts "opened $::env(ECO_START_DB)"
set ::clock_tree_built 1
read_top_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set report_dir [file join $::env(BUILD_DIR) reports]
file mkdir $report_dir

# Read the nets of the top whose wires come near shapes that the changed
# bank's abstract has and release 1.0's has not, along the bank's pin edge
set nets {}
set boxes {}
set channel [open $::env(ECO_NETS)]
foreach line [split [read $channel] \n] {
  switch -- [lindex $line 0] {
    net { lappend nets [lindex $line 1] }
    box { lappend boxes [lrange $line 1 end] }
  }
}
close $channel
puts "eco: [llength $nets] nets of the top come near [llength $boxes] changed shapes of the bank: $nets"

# Block the changed shapes, grown by the margin, while the nets are routed
# again. The router takes the bank's obstructions with a narrower spacing
# than the rule deck gives wide shapes, and would lay the wires where they
# were.
set blockages {}
foreach box $boxes {
  lassign $box layer x1 y1 x2 y2
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  lappend blockages [odb::dbObstruction_create $block $tech_layer \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]]
}

# Route those nets again, with every cell in place
if {[llength $nets]} {
  global_route -start_incremental
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: the list names $name, which is no net of the top"
    }
    if {[$net getSigType] eq "CLOCK"} {
      error "eco: the list names the clock net $name, which the ECO must not route again"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -keep_to_tracks
  detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -droute_end_iter 64 -droute_time_limit $route_time_limit \
    -output_drc $report_dir/5_5_eco1_drc.rpt -verbose 1
}
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
set report [open $report_dir/5_5_eco1_nets.rpt w]
puts $report [join $nets \n]
close $report

# The released final script takes it from here, as after fill
save_stage 5_4_fill
