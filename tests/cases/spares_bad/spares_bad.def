# Faulty spare group for the spare cell check: the XOR2 spare is an
# inverter, the tie cell stands in the north pin strip, and one logic
# cell stands far from the group
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 16 ;
    - spare_00_inv0 INVx2_ASAP7_75t_R + FIXED ( 2000 2160 ) N ;
    - spare_00_inv1 INVx2_ASAP7_75t_R + FIXED ( 2700 2160 ) N ;
    - spare_00_buf BUFx4_ASAP7_75t_R + FIXED ( 3400 2160 ) N ;
    - spare_00_nand2 NAND2x1_ASAP7_75t_R + FIXED ( 4100 2160 ) N ;
    - spare_00_nor2 NOR2x1_ASAP7_75t_R + FIXED ( 4800 2160 ) N ;
    - spare_00_and2 AND2x2_ASAP7_75t_R + FIXED ( 5500 2160 ) N ;
    - spare_00_or2 OR2x2_ASAP7_75t_R + FIXED ( 6200 2160 ) N ;
    - spare_00_aoi21 AOI21x1_ASAP7_75t_R + FIXED ( 6900 2160 ) N ;
    - spare_00_oai21 OAI21x1_ASAP7_75t_R + FIXED ( 7600 2160 ) N ;
    - spare_00_ao21 AO21x1_ASAP7_75t_R + FIXED ( 8300 2160 ) N ;
    - spare_00_oa21 OA21x2_ASAP7_75t_R + FIXED ( 9000 2160 ) N ;
    - spare_00_ao22 AO22x1_ASAP7_75t_R + FIXED ( 9700 2160 ) N ;
    - spare_00_flop SDFHx1_ASAP7_75t_R + FIXED ( 10400 2160 ) N ;
    - spare_00_tie TIELOx1_ASAP7_75t_R + FIXED ( 11100 19730 ) N ;
    - far_cell INVx2_ASAP7_75t_R + PLACED ( 18000 15120 ) N ;
    - spare_00_xor2 INVx1_ASAP7_75t_R + FIXED ( 2000 2430 ) N ;
END COMPONENTS
END DESIGN
