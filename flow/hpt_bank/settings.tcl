# Bank settings by stage

# Floorplan
#
# The height follows the strip. The width gives 52% utilization as the
# specification defines it: the first synthesis has 3,324 um2 of cells, and
# the scan swap adds 0.073 um2 to each of its 4,784 flops, so 3,673 um2 of
# cells need 7,064 um2 of rows outside the macros and their keep-outs. The
# macros with their keep-outs cover 2,800 um2, which gives 87.82 um. The
# width is then rounded up to a whole number of sites that lies 0.024 um over
# a multiple of the M5 pitch, so that the pins stay on M5 tracks in the
# mirrored (MY) copies too.
set die_width  87.912
set die_height 112.32

set site asap7sc7p5t

# Macros by master: orientation, edge and distance from the south edge.
# The page table faces east (MY) so that its pins on M4 face the logic. The
# page table and slot map stand on the south edge, which puts their address
# pins high, toward the access registers under the north pins. The register
# file stands near the north edge, by the response pins.
set macro_plan {
  fakeram_256x128   MY west 0.0
  fakeram_256x64    R0 east 0.0
  fakeregfile_64x64 R0 east 74.4
}

# Keep-out around each macro where it faces logic
set macro_keepout 2.16

# Pins on the north edge, by interface from west to east
set pin_layer M5
set pin_depth 0.192
set pin_pitch_tracks 8
set pin_group_gap_tracks 24
set pin_groups {
  access   {acc_valid acc_write acc_epoch acc_key0 acc_key1}
  command  {cmd_valid cmd_op cmd_addr cmd_data}
  response {rsp_valid rsp_data}
  list     {list_valid list_last list_score list_key}
  event    {evt_lookup}
  scan     {scan_en scan_in scan_out}
  clock    {clk_core rst_core_n}
}

# Taps every 25 um keep every cell within the kit's 30 um
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Power grid: strap pitch on M5 and M6, and of the M5 straps over macros
set strap_pitch 5.4
set macro_strap_pitch 1.08

# Routing layers: M1 to M6 only, the clock from M4
set signal_layers M2-M6
set clock_layers M4-M6

# Scan: four chains that wind through bands of 20 rows
set scan_chain_count 4
set scan_band 5.4
set scan_flop_map {
  DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
  DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
  DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
}

# Placement
set place_density 0.62
set repair_setup_margin 0

# Clock tree
#
# Clock wires are estimated as M5, where the tree's trunks are routed, and
# not by the platform's 51 ohm/um average. The skew bound is set well inside
# the 30 ps that sign-off allows between a port register and the mean, so
# the top's spine registers see the bank's edge together with its own.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 20
set clock_max_slew 50
set port_buffer BUFx4_ASAP7_75t_R

# Repair after the tree, at the slow and fast corners. The hold margin
# covers the few picoseconds by which flat timing reads hold inside a block
# worse than the block alone.
set tree_setup_margin 15
set tree_hold_margin 10

# Routing
set global_route_adjustment 0.3
set route_setup_margin 10
set route_hold_margin 8

# Fill: decaps and fillers of every flavour, since a gap between cells of
# one flavour takes a filler of the same implant
set fill_cells {}
foreach flavour {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
set bottom_routing_layer M2
set top_routing_layer M6
set eco_setup_margin 5
set eco_hold_margin 5

# Pin strip and spare cells, both off here and set by the settings of
# release 1.2 (settings_spares.tcl)
set pin_strip_layers {}
set pin_strip_depth 1.0
set spare_columns 0
set spare_lines 0
set spare_flops_left_out {}
