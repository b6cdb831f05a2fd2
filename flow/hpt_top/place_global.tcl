# Top global placement

source flow/hpt_top/setup.tcl
open_stage 2_floorplan
read_top_constraints

# Place once for wire length alone, to find where the scan flops land
global_placement -density $place_density

# Stitch the top's flops into the chains through neighbouring flops
stitch_top_chains [dict values $scan_flop_map] 5.4

# Put a buffer on every data port, so that each port that switches has one
buffer_ports -inputs -outputs

global_placement -timing_driven -density $place_density

# Fail on any endpoint that the constraints miss
check_constrained

estimate_parasitics -placement
report_worst_slack -max
report_tns
save_stage 3_1_global
report_placed_timing $::env(BUILD_DIR)/reports/3_1_global
