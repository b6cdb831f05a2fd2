# Bank fill

source flow/hpt_bank/setup_corners.tcl
open_stage 5_3_eco

# Fill every gap in the rows, the larger decaps first
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies {VDD VSS}

save_stage 5_4_fill
