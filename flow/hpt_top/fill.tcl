# Top fill

source flow/hpt_top/setup.tcl
open_stage 5_3_eco

# Fill every gap in the rows
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies {VDD VSS}

save_stage 5_4_fill
