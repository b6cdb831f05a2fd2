# Spare group with a faulty change for the spare cell check: the used AND2
# spare leaves its input B open, and the unused OR2 spare has input A on a
# signal net instead of its tie net
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_used_bad ;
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
    - spare_00_xor2 XOR2x2_ASAP7_75t_R + FIXED ( 2000 2430 ) N ;
    - spare_00_tie TIELOx1_ASAP7_75t_R + FIXED ( 4000 2430 ) N ;
    - user INVx2_ASAP7_75t_R + PLACED ( 6000 4320 ) N ;
END COMPONENTS
NETS 4 ;
    - spare_00_low ( spare_00_tie L ) ( spare_00_inv0 A ) ( spare_00_inv1 A ) ( spare_00_buf A ) ( spare_00_nand2 A ) ( spare_00_nand2 B ) ( spare_00_nor2 A ) ( spare_00_nor2 B ) ( spare_00_aoi21 A1 ) ( spare_00_aoi21 A2 ) ( spare_00_aoi21 B ) ( spare_00_oai21 A1 ) ( spare_00_oai21 A2 ) ( spare_00_oai21 B ) ( spare_00_ao21 A1 ) ( spare_00_ao21 A2 ) ( spare_00_ao21 B ) ( spare_00_oa21 A1 ) ( spare_00_oa21 A2 ) ( spare_00_oa21 B ) ( spare_00_ao22 A1 ) ( spare_00_ao22 A2 ) ( spare_00_ao22 B1 ) ( spare_00_ao22 B2 ) ( spare_00_xor2 A ) ( spare_00_xor2 B ) ( spare_00_flop D ) ( spare_00_or2 B ) ;
    - change_in ( user Y ) ( spare_00_and2 A ) ;
    - change_out ( spare_00_and2 Y ) ( user A ) ;
    - stray ( spare_00_or2 A ) ;
END NETS
END DESIGN
