# Bank settings of release 1.2

# Pin strip: the abstract leaves M4 to M6 open in the 1 um strip along the
# north edge, so the bank's own wires are blocked there on all three, and
# its pins keep their M5 tracks
set pin_strip_layers {M4 M5 M6}
set pin_strip_depth 1.0

# Spare groups: a grid of 4 by 8 groups over the rows below the strip, each
# of 15 logic cells and a tie cell in two rows, with one scan flop on
# clk_core. 32 flops add 8 to each chain, which keeps every chain's length
# even and so its inversion.
set spare_columns 4
set spare_lines 8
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
