# Bank repair after the clock tree

source flow/hpt_bank/setup_corners.tcl
open_stage 4_1_cts

# Read the constraints again behind the tree, so that the port budgets count
# from the mean arrival of the clock at the registers
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
report_clock_skew

# Repair limits, then setup and hold at both corners
repair_design
repair_timing -setup -setup_margin $tree_setup_margin
repair_timing -hold -hold_margin $tree_hold_margin
repair_timing -setup -setup_margin 0

detailed_placement
check_placement -verbose
global_connect
check_supplies {VDD VSS}

estimate_parasitics -placement
save_stage 4_2_repair
report_corner_timing $::env(BUILD_DIR)/reports/4_2_repair
