# Top with its supply pins on M8, no M9 straps and a signal pin on M8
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
PINS 3 ;
    - hot_valid + NET hot_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -12 -96 ) ( 12 96 )
        + PLACED ( 395016 96 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M8 ( -40 -800 ) ( 0 800 )
        + FIXED ( 790344 122800 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -800 -40 ) ( 800 0 )
        + FIXED ( 20000 131760 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 0 ) ( 790344 * )
      NEW M8 1600 + SHAPE STRIPE ( 0 122800 ) ( 790344 * ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 270 ) ( 790344 * )
      NEW M8 1600 + SHAPE STRIPE ( 0 112000 ) ( 790344 * )
      NEW M9 1600 + SHAPE STRIPE ( 20000 0 ) ( * 131760 ) ;
END SPECIALNETS
END DESIGN
