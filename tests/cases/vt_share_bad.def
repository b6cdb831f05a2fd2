# Cells of which 30% are SLVT, over the limit of 25%
VERSION 5.8 ;
DESIGN hpt_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 10 ;
    - u_0 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_1 INVx1_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
    - u_2 NAND2xp5_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
    - u_3 NAND2xp5_ASAP7_75t_R + PLACED ( 3000 0 ) N ;
    - u_4 BUFx2_ASAP7_75t_L + PLACED ( 4000 0 ) N ;
    - u_5 BUFx2_ASAP7_75t_L + PLACED ( 5000 0 ) N ;
    - u_6 SDFHx1_ASAP7_75t_R + PLACED ( 6000 0 ) N ;
    - u_7 AO21x1_ASAP7_75t_SL + PLACED ( 7000 0 ) N ;
    - u_8 AO21x1_ASAP7_75t_SL + PLACED ( 8000 0 ) N ;
    - u_9 INVx1_ASAP7_75t_SL + PLACED ( 9000 0 ) N ;
END COMPONENTS
END DESIGN
