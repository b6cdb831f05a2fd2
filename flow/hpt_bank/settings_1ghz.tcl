# Bank settings of the 1 GHz grade

# Floorplan, pin strip and spare groups of release 1.2
source flow/hpt_bank/settings_spares.tcl

# ECO 2's held flag of DROPS took spare flop 29 in release 1.3, and is a
# register of the grade's RTL. Group 29 is therefore placed without its
# flop, so that every chain keeps release 1.3's length and inversion.
set spare_flops_left_out {spare_29}
