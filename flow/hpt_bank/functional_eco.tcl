# Bank functional ECO on a released routed database

source flow/hpt_bank/setup_corners.tcl
read_db $::env(ECO_START_DB)
puts "opened $::env(ECO_START_DB)"
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $global_route_adjustment

set block [ord::get_db_block]
set report_dir [file join $::env(BUILD_DIR) reports]
file mkdir $report_dir

# Note the place of every start cell, fill aside
set start_places {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  dict set start_places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Clear the fill, so that new cells find free sites
remove_fillers
global_route -start_incremental

# Apply the patch
source $::env(ECO_EDITS)
puts "eco: [llength $eco_new_cells] cells added, [llength $eco_removed_cells] removed"

# Put each new cell at the mean of the centres of its nets, once more for
# cells that at first connect only to new cells. Nets with more pins than
# this, such as the reset, would pull a cell to the middle of the die, so
# they count only for a cell that has no other net.
set eco_place_fanout 12

proc mean_place {inst} {
  foreach wide {0 1} {
    set count 0
    set x 0
    set y 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      if {!$wide && [llength [$net getITerms]] > $::eco_place_fanout} continue
      set others 0
      set net_x 0
      set net_y 0
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
        lassign [$neighbour getLocation] nx ny
        incr net_x $nx
        incr net_y $ny
        incr others
      }
      if {$others == 0} continue
      incr x [expr {$net_x / $others}]
      incr y [expr {$net_y / $others}]
      incr count
    }
    if {$count > 0} {
      return [list [expr {$x / $count}] [expr {$y / $count}]]
    }
  }
  return {}
}

foreach pass {1 2 3 4 5} {
  foreach inst $eco_new_cells {
    set place [mean_place $inst]
    if {$place ne ""} {
      $inst setLocation {*}$place
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $eco_new_cells {
  if {![$inst isPlaced]} {
    error "eco: [$inst getName] has no placed neighbour"
  }
}

# Legalize the new cells with every start cell locked in place
set unlocked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $eco_new_cells $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend unlocked $inst
  }
}
detailed_placement
check_placement -verbose
foreach inst $unlocked {
  $inst setPlacementStatus PLACED
}
global_connect

# Repair the new logic only: start cells keep their masters, and nets
# that no new cell touches keep their loads
set new_nets {}
foreach inst $eco_new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set new_nets [$net getName] $net
    }
  }
}
set new_names {}
foreach inst $eco_new_cells {
  dict set new_names [$inst getName] 1
}
set held_cells {}
foreach cell [get_cells *] {
  if {![dict exists $new_names [get_full_name $cell]]} {
    lappend held_cells $cell
  }
}
set held_nets {}
foreach net [get_nets *] {
  if {![dict exists $new_nets [get_full_name $net]]} {
    lappend held_nets $net
  }
}
set_dont_touch $held_cells
set_dont_touch $held_nets
estimate_parasitics -placement
report_corner_timing $report_dir/5_5_eco1_placed
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves -skip_placing_again
repair_timing -hold -hold_margin $eco_hold_margin -skip_cell_moves -skip_placing_again
unset_dont_touch $held_cells
unset_dont_touch $held_nets

# Legalize what the repair added, the start cells locked again
foreach inst $unlocked {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $unlocked {
  $inst setPlacementStatus PLACED
}
global_connect
report_corner_timing $report_dir/5_5_eco1_repaired

# Check that no start cell moved or changed
set added 0
set moved {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  if {![dict exists $start_places $name]} {
    incr added
    continue
  }
  lassign [dict get $start_places $name] master x y
  if {[[$inst getMaster] getName] ne $master} {
    lappend resized $name
  }
  if {[list {*}[$inst getLocation]] ne [list $x $y]} {
    lappend moved $name
  }
}
puts "eco: $added cells added, [llength $eco_removed_cells] removed, [llength $resized] resized, [llength $moved] moved"

# List the new cells by master: each would need a spare cell of its kind
# for a change in metal alone
set masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER" || [dict exists $start_places [$inst getName]]} continue
  dict incr masters [[$inst getMaster] getName]
}
set cell_report [open $report_dir/5_5_eco1_cells.rpt w]
puts $cell_report "cells added $added, from the patch [llength $eco_new_cells], from repair [expr {$added - [llength $eco_new_cells]}]"
foreach master [lsort [dict keys $masters]] {
  puts $cell_report [format "%-26s %4d" $master [dict get $masters $master]]
}
close $cell_report
if {[llength $moved] || [llength $resized]} {
  error "eco: start cells moved ([lrange $moved 0 9]) or resized ([lrange $resized 0 9])"
}

# Route again every net whose pins changed or moved
set reroute {}
foreach net $eco_touched_nets {
  if {[catch {$net getName} name]} continue
  dict set reroute $name $net
}
foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set reroute [$net getName] $net
    }
  }
}
set unused 0
dict for {name net} $reroute {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr unused
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [expr {[dict size $reroute] - $unused}] nets to route again, $unused unused nets removed"
set eco_report [open $report_dir/5_5_eco1_nets.rpt w]
dict for {name net} $reroute {
  puts $eco_report $name
}
close $eco_report

global_route -end_incremental -keep_to_tracks -congestion_iterations 100
detailed_route -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer \
  -droute_end_iter 64 -output_drc $report_dir/5_5_eco1_drc.rpt -verbose 1

# The released fill and final scripts take it from here
save_stage 5_3_eco
report_routed_timing 5_3_eco
