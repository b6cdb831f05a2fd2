# Bank scan chains

source flow/hpt_bank/setup.tcl
open_stage 2_floorplan
read_flow_constraints

# Place once for wire length alone, to find where the scan flops land
global_placement -density $place_density

# Stitch the chains through neighbouring flops
stitch_scan_chains $scan_chain_count [dict values $scan_flop_map] scan_in scan_out $scan_band

save_stage 3_1_scan
