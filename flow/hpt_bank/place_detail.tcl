# Bank detailed placement

source flow/hpt_bank/setup.tcl
open_stage 3_3_repair
read_flow_constraints

detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies {VDD VSS}

estimate_parasitics -placement
global_connect
save_stage 3_4_detail
report_placed_timing $::env(BUILD_DIR)/reports/3_4_detail
