# Bank global placement

source flow/hpt_bank/setup.tcl
open_stage 3_1_scan
read_flow_constraints

global_placement -timing_driven -density $place_density

# Join the new buffers to the supplies
global_connect

# Fail on an unconstrained endpoint, a moved macro or an open supply
check_constrained
check_macros
check_supplies {VDD VSS} 0

estimate_parasitics -placement
report_worst_slack -max
report_tns
save_stage 3_2_global
write_verilog $::env(BUILD_DIR)/3_2_global.v
