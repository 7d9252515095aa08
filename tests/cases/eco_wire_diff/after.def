VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
NETS 4 ;
    - n_touched ( a Y ) ( b A ) + USE SIGNAL
      + ROUTED M2 ( 1000 2000 ) ( 2000 * )
      NEW M3 ( 2000 2000 ) ( * 2500 )
      NEW M1 ( 1000 2000 ) VIA12 ;
    - n_still ( c Y ) ( d A ) + USE SIGNAL
      + ROUTED M3 ( 5000 1000 ) ( * 4000 )
      NEW M2 ( 5000 1000 ) VIA23 ;
    - clknet_leaf_1_clk ( e Y ) ( f CLK ) + USE CLOCK
      + ROUTED M4 ( 100 9000 ) ( 4100 * )
      NEW M4 ( 4100 9036 ) ( 8100 * ) ;
    - eco_net_0 ( g Y ) ( h A ) + USE SIGNAL
      + ROUTED M2 ( 100 100 ) ( 600 * ) ;
END NETS
END DESIGN
