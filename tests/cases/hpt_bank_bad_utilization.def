# Bank outline four times too large for its cells: a register file and a few cells
VERSION 5.8 ;
DESIGN hpt_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 30240 ) ;
ROW ROW_0 asap7sc7p5t 10584 0 N DO 175 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 10584 270 FS DO 175 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 30000 N DO 370 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_bins/u_macro fakeregfile_64x64 + FIXED ( 0 0 ) N ;
    - u_0 SDFHx1_ASAP7_75t_R + PLACED ( 12000 0 ) N ;
    - u_1 SDFHx1_ASAP7_75t_R + PLACED ( 14000 0 ) N ;
    - u_2 INVx1_ASAP7_75t_R + PLACED ( 16000 0 ) N ;
END COMPONENTS
END DESIGN
