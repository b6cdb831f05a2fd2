# Top with bank 5 in R0, so that its pins face away from the column
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hpt_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 790344 131760 ) ;
ROW ROW_1 asap7sc7p5t 375678 270 N DO 722 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_bank0 hpt_bank + FIXED ( 0 0 ) N ;
    - u_bank1 hpt_bank + FIXED ( 93936 0 ) N ;
    - u_bank2 hpt_bank + FIXED ( 187824 0 ) N ;
    - u_bank3 hpt_bank + FIXED ( 281760 0 ) N ;
    - u_bank4 hpt_bank + FIXED ( 420672 0 ) FN ;
    - u_bank5 hpt_bank + FIXED ( 514608 0 ) N ;
    - u_bank6 hpt_bank + FIXED ( 608496 0 ) FN ;
    - u_bank7 hpt_bank + FIXED ( 702432 0 ) FN ;
END COMPONENTS
END DESIGN
