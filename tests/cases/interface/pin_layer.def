# good.def with exp_valid on M6 instead of M4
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
PINS 11 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M7 ( -272 -99369 ) ( 272 99369 )
        + LAYER M7 ( -12812 -99369 ) ( -12268 99369 )
        + LAYER M7 ( -252812 -99369 ) ( -252268 99369 )
        + FIXED ( 264256 101520 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M7 ( -272 -99369 ) ( 272 99369 )
        + LAYER M7 ( 4278 -99369 ) ( 4822 99369 )
        + LAYER M7 ( -235722 -99369 ) ( -235178 99369 )
        + FIXED ( 262166 101520 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 14892 42 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 14796 42 ) N ;
    - pclk + NET pclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 117516 42 ) N ;
    - apb_paddr[0] + NET apb_paddr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 117612 42 ) N ;
    - desc_valid + NET desc_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 133164 202998 ) N ;
    - desc_data[0] + NET desc_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 131436 202998 ) N ;
    - exp_valid + NET exp_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -12 ) ( 42 12 )
        + PLACED ( 270822 140268 ) N ;
    - exp_data[0] + NET exp_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 270822 116460 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 129036 42 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER ;
    - VSS ( * VSS ) + USE GROUND ;
END SPECIALNETS
NETS 1 ;
    - clk ( PIN clk ) ( u_in_buf A ) + USE SIGNAL ;
END NETS
END DESIGN
