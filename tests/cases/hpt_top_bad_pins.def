# Top with an access pin outside the middle third, a clock pin west of the column and a hot-page pin on the north edge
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
    - u_bank5 hpt_bank + FIXED ( 514608 0 ) FN ;
    - u_bank6 hpt_bank + FIXED ( 608496 0 ) FN ;
    - u_bank7 hpt_bank + FIXED ( 702432 0 ) FN ;
END COMPONENTS
PINS 4 ;
    - acc0_valid + NET acc0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 100008 131664 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 300024 131664 ) N ;
    - hot_valid + NET hot_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 395016 131664 ) N ;
    - axil_awvalid + NET axil_awvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 390024 96 ) N ;
END PINS
END DESIGN
