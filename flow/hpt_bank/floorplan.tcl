# Bank floorplan

source flow/hpt_bank/setup.tcl

read_verilog $::env(BUILD_DIR)/1_synth.v
link_design $::env(DESIGN)
read_flow_constraints

# Outline and rows
initialize_floorplan -die_area "0 0 $die_width $die_height" \
  -core_area "0 0 $die_width $die_height" -site $site
source $platform_dir/openRoad/make_tracks.tcl

# Place the macros against their edges, found by master
set block [ord::get_db_block]
foreach {master orientation edge y} $macro_plan {
  set found [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq $master ? $inst : [continue]}
  }]
  if {[llength $found] != 1} {
    error "floorplan: expected one instance of $master, found [llength $found]"
  }
  set inst [lindex $found 0]
  set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  set x [expr {$edge eq "west" ? 0.0 : $die_width - $width}]
  place_macro -macro_name [$inst getName] -location [list $x $y] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Cut the rows around the macros and place taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_keepout -halo_width_y $macro_keepout

# Swap the flops for scan flops
swap_scan_flops $scan_flop_map scan_en

source flow/hpt_bank/pdn.tcl

source flow/hpt_bank/pins.tcl

# Block the pin strip and place the spare groups below it, where the
# settings ask for them
if {[llength $pin_strip_layers]} {
  block_pin_strip north $pin_strip_depth $pin_strip_layers $pin_layer
}
if {$spare_columns > 0} {
  set spare_top [expr {$die_height - $pin_strip_depth}]
  set plan {}
  foreach point [spare_grid [list 0 0 $die_width $spare_top] $spare_columns $spare_lines] {
    set name [format spare_%02d [llength $plan]]
    set clock [expr {$name in $spare_flops_left_out ? "" : "clk_core"}]
    lappend plan [list $name {*}$point $clock]
  }
  place_spare_groups $plan $spare_cells $spare_flop $spare_tie $spare_top $spare_search
}

set_routing_layers -signal $signal_layers -clock $clock_layers

# Check the macros and supplies before anything is placed
check_macros
check_supplies {VDD VSS} 0

report_design_area
save_stage 2_floorplan
