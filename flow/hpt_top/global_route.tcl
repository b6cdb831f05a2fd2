# Top global route

source flow/hpt_top/setup.tcl
open_tree_stage 4_2_repair

# Keep V5 cuts off each bank's clock pin. The bank feeds the pin from M6
# through a V5 of its own, which its abstract does not show, and a top cut
# on the pin beside it breaks the V5 spacing rule, so the top reaches the
# pin along M5 from above the bank instead.
set block [ord::get_db_block]
set cut [[ord::get_db_tech] findLayer V5]
for {set index 0} {$index < 8} {incr index} {
  set box [[[$block findInst u_bank$index] findITerm clk_core] getBBox]
  odb::dbObstruction_create $block $cut [expr {[$box xMin] - 60}] [expr {[$box yMin] - 60}] \
    [expr {[$box xMax] + 60}] [expr {[$box yMax] + 60}]
}

# Route signals on M2 to M7 and the clocks from M4, and keep to the tracks
# on every layer, since closer tracks on the upper layers break spacing rules
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $global_route_adjustment
file mkdir $::env(BUILD_DIR)/reports
global_route -keep_to_tracks -congestion_iterations 100 -verbose \
  -congestion_report_file $::env(BUILD_DIR)/reports/5_1_congestion.rpt

estimate_parasitics -global_routing
report_corner_timing $::env(BUILD_DIR)/reports/5_1_before_repair

# Repair on the global routes, then route the changed nets again. Limits
# are repaired only where one is broken: unasked, the repair buffers some
# 6,000 nets over the banks for sharper edges, which no limit asks for, and
# setup and hold then pay for the buffers.
global_route -start_incremental
with_output_to_variable violators { report_check_types -max_slew -max_capacitance -max_fanout -violators }
if {[string trim $violators] ne ""} {
  puts $violators
  repair_design
}
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin -hold_missed_only
detailed_placement
global_connect
global_route -end_incremental -keep_to_tracks -congestion_iterations 100 \
  -congestion_report_file $::env(BUILD_DIR)/reports/5_1_congestion_repaired.rpt

check_placement -verbose
estimate_parasitics -global_routing
save_stage 5_1_grt
report_corner_timing $::env(BUILD_DIR)/reports/5_1_grt
