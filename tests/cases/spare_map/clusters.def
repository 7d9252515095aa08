VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 11 ;
    - spare_0_tie TIELOx1_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - spare_0_1 NAND2x1_ASAP7_75t_R + PLACED ( 2322 2160 ) N ;
    - spare_0_2 INVx1_ASAP7_75t_R + PLACED ( 2646 2160 ) N ;
    - spare_0_3 SDFHx1_ASAP7_75t_L + PLACED ( 2160 2430 ) FS ;
    - spare_1_tie TIELOx1_ASAP7_75t_R + PLACED ( 10800 8640 ) N ;
    - spare_1_1 NAND2x1_ASAP7_75t_R + PLACED ( 10962 8640 ) N ;
    - spare_1_2 INVx1_ASAP7_75t_R
      + PLACED ( 11286 8640 ) N ;
    - u_drive INVx1_ASAP7_75t_R + PLACED ( 9720 8640 ) N ;
    - u_load INVx1_ASAP7_75t_R + PLACED ( 12960 8640 ) N ;
    - u_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 5400 ) N ;
    - u_other INVx1_ASAP7_75t_R + PLACED ( 5400 5940 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - in + NET in + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 8 ;
    - clk ( PIN clk ) ( u_flop CLK ) ( spare_0_3 CLK ) + USE SIGNAL ;
    - in ( PIN in ) ( u_drive A ) + USE SIGNAL ;
    - spare_0_tie_lo ( spare_0_tie L ) ( spare_0_1 A ) ( spare_0_1 B ) ( spare_0_2 A ) ( spare_0_3 D )
      ( spare_0_3 SE ) ( spare_0_3 SI ) + USE SIGNAL ;
    - spare_1_tie_lo ( spare_1_tie L ) ( spare_1_1 B ) + USE SIGNAL ;
    - eco_a ( u_drive Y ) ( spare_1_1 A ) + USE SIGNAL ;
    - eco_y ( spare_1_1 Y ) ( u_load A ) + USE SIGNAL ;
    - load_out ( u_load Y ) ( u_flop D ) + USE SIGNAL ;
    - other ( u_flop QN ) ( u_other A ) + USE SIGNAL ;
END NETS
END DESIGN
