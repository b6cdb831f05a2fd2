# Top floorplan

source flow/hpt_top/setup.tcl

read_verilog $::env(BUILD_DIR)/1_synth.v
link_design $::env(DESIGN)
read_top_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Swap the top's flops for scan flops, so that the column is sized for them
swap_scan_flops $scan_flop_map scan_en

# Find the banks by master and read their outline from the LEF
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "hpt_bank"} {
    dict set banks [$inst getName] $inst
  }
}
if {[dict size $banks] != 8} {
  error "floorplan: expected 8 banks, found [dict size $banks]"
}
set bank_master [[dict get $banks u_bank0] getMaster]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]

# Sum the cell area of the band units and of the rest, which the column holds
proc in_band {name} {
  global band_units
  foreach pattern $band_units {
    if {[string match $pattern/* $name]} { return 1 }
  }
  return 0
}
set band_area 0.0
set column_area 0.0
set band_members {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[in_band [$inst getName]]} {
    set band_area [expr {$band_area + $cell_area}]
    regexp {^([^/]+)/} [$inst getName] -> unit
    dict lappend band_members $unit $inst
  } else {
    set column_area [expr {$column_area + $cell_area}]
  }
}

# Size the column for its cells over the bank height, in whole M5 pitches
set m5_pitch 0.048
set column_width [expr {$column_area / $column_utilization / $bank_height}]
set column_width [expr {ceil($column_width / $m5_pitch) * $m5_pitch}]

# Make the die as wide as the row needs. The width is a whole number of
# sites, as the rows need, and lies half an M5 pitch over a whole number of
# pitches, as the bank's does, so that the mirrored banks at the east land on
# the same tracks as the west ones. Both hold on steps of 0.432 um from
# 0.216 um.
set bank_step [expr {$bank_width + $channel_width}]
set die_width [expr {8 * $bank_step + $column_width}]
set die_width [expr {ceil(($die_width - 0.216) / 0.432 - 1e-6) * 0.432 + 0.216}]

# Make the die as tall as the band needs, or taller for the strip's aspect
set die_height [expr {max($bank_height + $band_min_height, $die_width / $aspect_ratio)}]
set die_height [expr {ceil($die_height / $row_height - 1e-6) * $row_height}]
set band_height [expr {$die_height - $bank_height}]
set column_x0 [expr {4 * $bank_step}]
set column_x1 [expr {$die_width - 4 * $bank_step}]

puts [format "floorplan: bank %.3f x %.3f um, column cells %.0f um2, band cells %.0f um2" \
  $bank_width $bank_height $column_area $band_area]
puts [format "floorplan: die %.3f x %.3f um, area %.0f um2, aspect %.3f:1" \
  $die_width $die_height [expr {$die_width * $die_height}] [expr {$die_width / $die_height}]]
puts [format "floorplan: column %.3f um wide from %.3f to %.3f um, band %.2f um tall" \
  [expr {$column_x1 - $column_x0}] $column_x0 $column_x1 $band_height]
if {$die_width / $die_height > $aspect_ratio + 0.01} {
  puts [format "floorplan: the row is %.1f um wider than 6:1 allows at the least band height" \
    [expr {$die_width - $aspect_ratio * ($bank_height + $band_min_height)}]]
}

# Outline and rows
initialize_floorplan -die_area "0 0 $die_width $die_height" \
  -core_area "0 0 $die_width $die_height" -site $site
source $platform_dir/openRoad/make_tracks.tcl

# Place the west banks in R0 and the east banks mirrored, on M5 track steps
for {set index 0} {$index < 8} {incr index} {
  set inst [dict get $banks u_bank$index]
  if {$index < 4} {
    set x [expr {round($index * $bank_step / $m5_pitch) * $m5_pitch}]
    set orientation R0
  } else {
    set x [expr {$die_width - $bank_width - round((7 - $index) * $bank_step / $m5_pitch) * $m5_pitch}]
    set orientation MY
  }
  place_macro -macro_name u_bank$index -location [list $x 0.0] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "floorplan: u_bank%d at %.3f um, %s" $index $x $orientation]
}

# Add an inclusive region that holds a group of instances
proc add_region {name box instances} {
  global block dbu
  set region [odb::dbRegion_create $block $name]
  lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  $region setRegionType INCLUSIVE
  foreach inst $instances {
    $region addInst $inst
  }
  puts [format "floorplan: region %s {%.2f %.2f %.2f %.2f} holds %d cells" $name {*}$box [llength $instances]]
}

# Keep each spine tap in the lower band beside its bank, and each relay in
# the upper band at its planned distance from the center. Placement keeps all
# other cells out of these regions, so the upper band over the banks stays
# free for port and repair buffers and the clock tree, and the column has
# no region at all: its units find their places from the pins at its north
# and south ends and from their connections.
set tap_top [expr {$die_height - $band_free_height}]
for {set index 0} {$index < 8} {incr index} {
  set box [[dict get $banks u_bank$index] getBBox]
  set x0 [expr {max(0.0, [ord::dbu_to_microns [$box xMin]] - $channel_width / 2 + 0.1)}]
  set x1 [expr {min($die_width, [ord::dbu_to_microns [$box xMax]] + $channel_width / 2 - 0.1)}]
  add_region spine$index [list $x0 $bank_height $x1 $tap_top] [dict get $band_members u_spine$index]
}
set center [expr {$die_width / 2}]
foreach {unit side} {u_relay_west -1 u_relay_east 1} {
  set middle [expr {$center + $side * $relay_offset}]
  add_region [string range $unit 2 end] \
    [list [expr {$middle - $relay_window / 2}] $tap_top [expr {$middle + $relay_window / 2}] $die_height] \
    [dict get $band_members $unit]
}

# Keep the register slave at the south end of the column, with the
# inverters that its flops drive, and size the region for them at the
# column utilization
proc in_south {name} {
  global south_units
  foreach unit $south_units {
    if {[string match $unit/* $name]} { return 1 }
  }
  return 0
}
set south_members {}
set south_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$inst getName]
  set member [in_south $name]
  if {!$member && [string first / $name] < 0 && [string match INV* [$master getName]]} {
    set net [[$inst findITerm A] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [in_south [[$iterm getInst] getName]]} { set member 1 }
    }
  }
  if {$member} {
    lappend south_members $inst
    set south_area [expr {$south_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
set south_x0 [expr {$column_x0 + $column_side_strip}]
set south_x1 [expr {$column_x1 - $column_side_strip}]
set south_height [expr {$south_area / $column_utilization / ($south_x1 - $south_x0)}]
set south_height [expr {ceil($south_height / $row_height) * $row_height}]
add_region column_south [list $south_x0 0.0 $south_x1 $south_height] $south_members

# Cut the rows over the banks and their channels, and place taps and end
# caps. The band's first row is cut too, because the bank's obstructions
# reach 23 nm past its outline and would lie under that row's rails.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $channel_width -halo_width_y $row_height

source flow/hpt_top/pdn.tcl

source flow/hpt_top/pins.tcl

# Block the pin strips and place the spare groups, where the settings ask
# for them: a line along the spine band and a grid in the center column,
# both clear of the strips
foreach edge {north south} {
  if {[llength $pin_strip_layers]} {
    block_pin_strip $edge $pin_strip_depth $pin_strip_layers $pin_layer
  }
}
if {$spare_band_groups > 0} {
  set plan {}
  set band_y [expr {($bank_height + $die_height - $pin_strip_depth) / 2}]
  foreach point [spare_grid [list 0 $band_y $die_width $band_y] $spare_band_groups 1] {
    lappend plan [list [format spare_%02d [llength $plan]] [lindex $point 0] $band_y clk_core]
  }
  set column_box [list $column_x0 $pin_strip_depth $column_x1 $bank_height]
  foreach point [spare_grid $column_box $spare_column_columns $spare_column_lines] {
    set clock [expr {[lindex $point 1] < $bank_height / $spare_column_lines ? "clk_axil" : ""}]
    lappend plan [list [format spare_%02d [llength $plan]] {*}$point $clock]
  }
  place_spare_groups $plan $spare_cells $spare_flop $spare_tie [expr {$die_height - $pin_strip_depth}] $spare_search
}

set_routing_layers -signal $signal_layers -clock $clock_layers

# Check the banks and supplies before anything is placed
check_macros
check_supplies {VDD VSS}

report_design_area
save_stage 2_floorplan
