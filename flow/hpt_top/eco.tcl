# Top ECO on the routed database

source flow/hpt_top/setup.tcl
open_tree_stage 5_2_route
set_routing_layers -signal $signal_layers -clock $clock_layers

# Time the routed top on extracted wires
set spef [file join $::env(BUILD_DIR) 5_3_eco_before.spef]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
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
