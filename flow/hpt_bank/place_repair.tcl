# Bank placement repair

source flow/hpt_bank/setup.tcl
open_stage 3_2_global
read_flow_constraints
estimate_parasitics -placement

# Repair slew, capacitance and fanout, which also buffers scan_en, then setup
repair_design
repair_timing -setup -setup_margin $repair_setup_margin

report_worst_slack -max
report_tns
global_connect
save_stage 3_3_repair
