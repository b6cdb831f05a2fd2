# Top ECO on the routed database

source flow/hpt_top/setup.tcl
source flow/hpt_top/clock_balance.tcl
open_tree_stage 5_2_route
set_routing_layers -signal $signal_layers -clock $clock_layers

# Time the routed top on extracted wires
set spef [file join $::env(BUILD_DIR) 5_3_eco_before.spef]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# Trim the clock balance on extracted wires at the slow corner. The tree
# was balanced on estimates, which read the long clk_core trunks slower than
# extraction does, so a buffer comes out of the clk_axil delay chain, or out
# of the feed of a bank clock pin, wherever that brings the clock nearer the
# mean arrival of clk_core.
set core_mean [register_mean clk_core slow]
set offset [expr {[register_mean clk_axil slow] - $core_mean}]
set surplus {}
set chain [lmap cell [get_cells -quiet axil_delay*] { get_full_name $cell }]
if {[llength $chain]} {
  set stage [stage_delay [lindex $chain 0] slow]
  while {$offset > $stage / 2 && [llength $chain] > 1} {
    lappend surplus [lindex $chain 0]
    set chain [lrange $chain 1 end]
    set offset [expr {$offset - $stage}]
  }
}
puts [format "eco: clk_axil comes %+.1f ps from the mean of clk_core with %d delay buffers" $offset [llength $chain]]
for {set index 0} {$index < 8} {incr index} {
  set pin [get_pins u_bank$index/clk_core]
  set late [expr {[mid_arrival $pin slow] + [bank_insertion $pin $::env(BANK_LIB)] - $core_mean}]
  foreach buffer [lmap cell [get_cells -quiet bank${index}_clock*] { get_full_name $cell }] {
    set stage [stage_delay $buffer slow]
    if {$late <= $stage / 2} break
    lappend surplus $buffer
    set late [expr {$late - $stage}]
  }
  puts [format "eco: u_bank%d registers come %+.1f ps from the mean" $index $late]
}

# Take the surplus buffers out and route their nets again
if {[llength $surplus]} {
  global_route -start_incremental

  # Note each buffer's load before it goes. A removal merges the buffer's
  # two nets, so in a chain the net named after one removal can be gone
  # after the next, and the loads that remain name the nets to route.
  set loads {}
  set kept 0
  foreach buffer $surplus {
    lappend loads [get_full_name [lindex [get_pins -of_objects [get_nets -of_objects [get_pins $buffer/Y]] -filter "direction == input"] 0]]
    remove_clock_buffer $buffer
    if {[llength [get_cells -quiet $buffer]]} {
      puts "eco: $buffer stays, since the resizer would not remove it"
      incr kept
    }
  }
  set nets {}
  foreach load $loads {
    set pin [get_pins -quiet $load]
    if {[llength $pin]} {
      dict set nets [get_full_name [get_nets -of_objects $pin]] 1
    }
  }
  foreach name [dict keys $nets] {
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -keep_to_tracks
  detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -droute_end_iter 64 -droute_time_limit $route_time_limit \
    -output_drc $::env(BUILD_DIR)/reports/5_3_clock_drc.rpt -verbose 1
  puts "eco: [expr {[llength $surplus] - $kept}] clock buffers taken out, $kept kept"
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc eco_misses {} {
  set misses {}
  foreach corner {slow fast} {
    foreach side {max min} {
      set slack [worst_slack -corner $corner -$side]
      if {$slack < 0} {
        lappend misses "$side $corner [format %.1f $slack] ps"
      }
    }
  }
  return $misses
}

set misses [eco_misses]
puts "eco: [llength $misses] misses on the routed top: [join $misses {, }]"

if {[llength $misses]} {
  # Note every cell's master and place, so that the nets of the cells that
  # the repair adds, resizes or moves can be found and routed again
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  global_route -start_incremental
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only
  detailed_placement
  global_connect

  # Destroy the wires of every net on a changed cell
  set changed 0
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: $changed cells changed, [dict size $nets] nets to route again"

  global_route -end_incremental -keep_to_tracks
  detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -droute_end_iter 64 -droute_time_limit $route_time_limit \
    -output_drc $::env(BUILD_DIR)/reports/5_3_eco_drc.rpt -verbose 1
}

# Save before extraction, which drops the router's patches
save_stage 5_3_eco
report_routed_timing 5_3_eco
