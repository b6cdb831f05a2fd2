# Bank global route

source flow/hpt_bank/setup_corners.tcl
open_stage 4_2_repair
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]

# Route M2 to M6 with the clock from M4, and keep to the tracks on every
# layer, since closer tracks on the upper layers break spacing rules
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $global_route_adjustment
file mkdir $::env(BUILD_DIR)/reports
global_route -keep_to_tracks -congestion_iterations 100 -verbose \
  -congestion_report_file $::env(BUILD_DIR)/reports/5_1_congestion.rpt

estimate_parasitics -global_routing
report_corner_timing $::env(BUILD_DIR)/reports/5_1_before_repair

# Repair on the global routes, then route the changed nets again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_connect
global_route -end_incremental -keep_to_tracks -congestion_iterations 100

check_placement -verbose
estimate_parasitics -global_routing
save_stage 5_1_grt
report_corner_timing $::env(BUILD_DIR)/reports/5_1_grt
