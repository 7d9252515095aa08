# good.def with an empty PINS section
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ffe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 270864 203040 ) ;
ROW ROW_1_1 asap7sc7p5t 2916 2430 FS DO 240 BY 1 STEP 54 0 ;
ROW ROW_2_1 asap7sc7p5t 2916 2700 N DO 240 BY 1 STEP 54 0 ;
TRACKS X 12 DO 11285 STEP 24 LAYER M5 ;
COMPONENTS 2 ;
    - u_in_buf BUFx2_ASAP7_75t_R + PLACED ( 14796 2430 ) FS ;
    - u_out_buf BUFx2_ASAP7_75t_R + PLACED ( 268000 116100 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER ;
    - VSS ( * VSS ) + USE GROUND ;
END SPECIALNETS
NETS 1 ;
    - clk ( PIN clk ) ( u_in_buf A ) + USE SIGNAL ;
END NETS
END DESIGN
