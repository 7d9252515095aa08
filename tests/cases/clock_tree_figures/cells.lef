VERSION 5.8 ;

SITE coresite
  CLASS CORE ;
  SIZE 1.000 BY 1.000 ;
END coresite

MACRO BUFx4_ASAP7_75t_R
  CLASS CORE ;
  SIZE 1.000 BY 1.000 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END BUFx4_ASAP7_75t_R

MACRO AND2x2_ASAP7_75t_R
  CLASS CORE ;
  SIZE 1.000 BY 1.000 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN B
    DIRECTION INPUT ;
  END B
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END AND2x2_ASAP7_75t_R

MACRO ICGx8DC_ASAP7_75t_SL
  CLASS CORE ;
  SIZE 2.000 BY 1.000 ;
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN ENA
    DIRECTION INPUT ;
  END ENA
  PIN SE
    DIRECTION INPUT ;
  END SE
  PIN GCLK
    DIRECTION OUTPUT ;
  END GCLK
END ICGx8DC_ASAP7_75t_SL

MACRO SDFHx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 2.000 BY 1.000 ;
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN D
    DIRECTION INPUT ;
  END D
  PIN SI
    DIRECTION INPUT ;
  END SI
  PIN SE
    DIRECTION INPUT ;
  END SE
  PIN QN
    DIRECTION OUTPUT ;
  END QN
END SDFHx1_ASAP7_75t_R

MACRO fakeram_256x128
  CLASS BLOCK ;
  SIZE 10.000 BY 40.000 ;
  PIN clk
    DIRECTION INPUT ;
  END clk
END fakeram_256x128

MACRO fakeregfile_64x64
  CLASS BLOCK ;
  SIZE 4.000 BY 25.000 ;
  PIN rclk
    DIRECTION INPUT ;
  END rclk
  PIN wclk
    DIRECTION INPUT ;
  END wclk
END fakeregfile_64x64

END LIBRARY
