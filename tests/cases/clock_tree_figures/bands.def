VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bands ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
ROW ROW_0 coresite 0 0 N DO 100 BY 100 STEP 1000 1000 ;
COMPONENTS 21 ;
    - u_ramA fakeram_256x128 + FIXED ( 20000 60000 ) FN ;
    - u_ramB fakeram_256x128 + FIXED ( 42000 60000 ) N ;
    - u_ramC fakeram_256x128 + FIXED ( 72000 60000 ) N ;
    - u_ramD fakeram_256x128 + FIXED ( 14000 0 ) FN ;
    - u_ramE fakeram_256x128 + FIXED ( 36000 0 ) N ;
    - u_ramF fakeram_256x128 + FIXED ( 70000 0 ) N ;
    - u_rf0 fakeregfile_64x64 + FIXED ( 96000 0 ) N ;
    - u_rf1 fakeregfile_64x64 + FIXED ( 96000 25000 ) N ;
    - ubuf0 BUFx4_ASAP7_75t_R + PLACED ( 10000 50000 ) N ;
    - ubuf1 BUFx4_ASAP7_75t_R + PLACED ( 59000 42000 ) N ;
    - g0 ICGx8DC_ASAP7_75t_SL + PLACED ( 24000 50000 ) N ;
    - g0_copy1 ICGx8DC_ASAP7_75t_SL + PLACED ( 59000 44000 ) N ;
    - u_ramA_clk_gate ICGx8DC_ASAP7_75t_SL
      + PLACED ( 30000 59000 ) FS ;
    - u_enable AND2x2_ASAP7_75t_R + PLACED ( 5000 45000 ) N ;
    - r0 SDFHx1_ASAP7_75t_R + PLACED ( 12000 42000 ) N ;
    - r1 SDFHx1_ASAP7_75t_R + PLACED ( 20000 44000 ) N ;
    - r2 SDFHx1_ASAP7_75t_R + PLACED ( 26000 46000 ) FS ;
    - r3 SDFHx1_ASAP7_75t_R + PLACED ( 22000 52000 ) N ;
    - r4 SDFHx1_ASAP7_75t_R + PLACED ( 33000 20000 ) N ;
    - r5 SDFHx1_ASAP7_75t_R + PLACED ( 59000 30000 ) N ;
    - rp SDFHx1_ASAP7_75t_R + PLACED ( 50000 10000 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 0 50000 ) N ;
    - pclk + NET pclk + DIRECTION INPUT + USE SIGNAL + PLACED ( 50000 0 ) N ;
    - se + NET se + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 20000 ) N ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 30000 ) N ;
    - en + NET en + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 40000 ) N ;
END PINS
NETS 12 ;
    - clk ( PIN clk ) ( ubuf0 A ) + USE CLOCK ;
    - n0 ( ubuf0 Y ) ( g0 CLK ) ( g0_copy1 CLK ) ( u_ramA_clk_gate CLK )
      ( r0 CLK ) + USE CLOCK ;
    - g0_clock ( g0 GCLK ) ( r1 CLK ) ( r2 CLK ) ( r3 CLK ) + USE CLOCK ;
    - g0_copy1_clock ( g0_copy1 GCLK ) ( ubuf1 A ) + USE CLOCK ;
    - leaf1 ( ubuf1 Y ) ( r4 CLK ) ( r5 CLK ) + USE CLOCK ;
    - u_ramA_clk_gate_clock ( u_ramA_clk_gate GCLK ) ( u_ramA clk ) + USE CLOCK ;
    - pclk ( PIN pclk ) ( rp CLK ) + USE CLOCK ;
    - se ( PIN se ) ( g0 SE ) ( g0_copy1 SE ) ( u_ramA_clk_gate SE ) ( r0 SE ) ( r1 SE ) ( r2 SE ) ( r3 SE )
      ( r4 SE ) ( r5 SE ) ( rp SE ) + USE SIGNAL ;
    - en ( PIN en ) ( u_enable A ) + USE SIGNAL ;
    - enable ( u_enable Y ) ( g0 ENA ) ( g0_copy1 ENA ) ( u_ramA_clk_gate ENA ) + USE SIGNAL ;
    - din ( PIN din ) ( r1 D ) ( u_enable B ) + USE SIGNAL ;
    - chain ( r1 QN ) ( r2 SI ) + USE SIGNAL ;
END NETS
END DESIGN
