# Top detailed placement

source flow/hpt_top/setup.tcl
open_stage 3_2_repair
read_top_constraints

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
save_stage 3_3_detail
report_placed_timing $::env(BUILD_DIR)/reports/3_3_detail
