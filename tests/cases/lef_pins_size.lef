VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO lef_pins_case
  FOREIGN lef_pins_case 0 0 ;
  CLASS BLOCK ;
  SIZE 40.8 BY 30.24 ;
  PIN data_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  39.6 11.76 40.32 11.96 ;
    END
  END data_out
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  10.08 0 10.28 0.72 ;
    END
  END clk
  PIN data_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 12.18 0.72 12.38 ;
    END
  END data_in[1]
  PIN data_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 11.76 0.72 11.96 ;
    END
  END data_in[0]
  PIN ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        POLYGON  20.16 30.24 20.16 29.28 20.56 29.28
                 20.56 29.48 20.36 29.48 20.36 30.24 ;
    END
  END ready
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  24 2 26 28 ;
        RECT  4 2 6 28 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  14 2 16 28 ;
        RECT  34 2 36 28 ;
    END
  END VSS
  OBS
    LAYER Metal2 ;
     RECT  0 0 40.32 30.24 ;
    LAYER Metal3 ;
     RECT  0 0 40.32 30.24 ;
  END
END lef_pins_case

END LIBRARY
