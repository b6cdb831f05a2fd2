# Bank detailed route

source flow/hpt_bank/setup_corners.tcl
open_stage 5_1_grt
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer \
  -droute_end_iter 64 -output_drc $::env(BUILD_DIR)/reports/5_2_route_drc.rpt -verbose 1

# Save before extraction, which drops the router's patches
save_stage 5_2_route
report_routed_timing 5_2_route
