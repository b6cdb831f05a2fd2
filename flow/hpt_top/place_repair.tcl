# Top placement repair

source flow/hpt_top/setup.tcl
open_stage 3_1_global
read_top_constraints
estimate_parasitics -placement

# Repair slew, capacitance and fanout, which also buffers scan_en and the
# long spine nets, then setup
repair_design
repair_timing -setup -setup_margin $repair_setup_margin

report_worst_slack -max
report_tns
save_stage 3_2_repair
