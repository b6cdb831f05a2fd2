# Bank global placement

source flow/hpt_bank/setup.tcl
open_stage 3_1_scan
read_flow_constraints

global_placement -timing_driven -density $place_density

# Fail on any endpoint that the constraints miss
check_constrained

estimate_parasitics -placement
report_worst_slack -max
report_tns
save_stage 3_2_global
write_verilog $::env(BUILD_DIR)/3_2_global.v
