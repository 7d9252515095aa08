VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
NETS 3 ;
    - n_touched ( a Y ) ( b A ) + USE SIGNAL
      + ROUTED M2 ( 1000 2000 ) ( 3000 * )
      NEW M1 ( 1000 2000 ) VIA12 ;
    - n_still ( c Y ) ( d A ) + USE SIGNAL
      + ROUTED M3 ( 5000 1000 ) ( * 4000 )
      NEW M2 ( 5000 1000 ) VIA23 ;
    - clknet_leaf_1_clk ( e Y ) ( f CLK ) + USE CLOCK
      + ROUTED M4 ( 100 9000 ) ( 8100 * ) ;
END NETS
END DESIGN
