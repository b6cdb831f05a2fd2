# Top settings of release 1.2

# Pin strips: the abstract leaves M4 to M6 open in the 1 um strips along
# the north and south edges, so the top's own wires are blocked there on all
# three, and its pins keep their M5 tracks
set pin_strip_layers {M4 M5 M6}
set pin_strip_depth 1.0

# Spare groups: 16 along the middle of the spine band, each with a scan flop
# on clk_core, and a grid of 2 by 4 in the center column, where the southern
# line's flops are on clk_axil and the other groups have none. 16 clk_core
# flops add 2 to each of chains 0 to 7, and 2 clk_axil flops add 2 to chain
# 8, which keeps every chain's inversion.
set spare_band_groups 16
set spare_column_columns 2
set spare_column_lines 4
set spare_cells {
  inv0 INVx2_ASAP7_75t_R
  inv1 INVx2_ASAP7_75t_R
  buf BUFx4_ASAP7_75t_R
  nand2 NAND2x1_ASAP7_75t_R
  nor2 NOR2x1_ASAP7_75t_R
  and2 AND2x2_ASAP7_75t_R
  or2 OR2x2_ASAP7_75t_R
  aoi21 AOI21x1_ASAP7_75t_R
  oai21 OAI21x1_ASAP7_75t_R
  ao21 AO21x1_ASAP7_75t_R
  oa21 OA21x2_ASAP7_75t_R
  ao22 AO22x1_ASAP7_75t_R
  xor2 XOR2x2_ASAP7_75t_R
}
set spare_flop SDFHx1_ASAP7_75t_R
set spare_tie TIELOx1_ASAP7_75t_R
set spare_search 8.0
