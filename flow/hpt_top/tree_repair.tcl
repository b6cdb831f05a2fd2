# Top repair after the clock trees

source flow/hpt_top/setup.tcl
open_stage 4_1_cts

# Read the constraints again with the trees built, so that every port
# budget counts from the mean arrival of its clock
set ::clock_tree_built 1
read_top_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Repair limits, setup and then hold
repair_design
repair_timing -setup -setup_margin $tree_setup_margin
repair_timing -hold -hold_margin $tree_hold_margin

# Legalize and report
detailed_placement
check_placement -verbose
global_connect
check_supplies {VDD VSS}
estimate_parasitics -placement
save_stage 4_2_repair
report_corner_timing $::env(BUILD_DIR)/reports/4_2_repair
