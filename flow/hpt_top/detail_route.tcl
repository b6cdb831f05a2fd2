# Top detailed route

source flow/hpt_top/setup.tcl
open_tree_stage 5_1_grt

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -droute_end_iter 64 -droute_time_limit $route_time_limit \
  -output_drc $::env(BUILD_DIR)/reports/5_2_route_drc.rpt -verbose 1

# Save before extraction, which drops the router's patches
save_stage 5_2_route
report_routed_timing 5_2_route
