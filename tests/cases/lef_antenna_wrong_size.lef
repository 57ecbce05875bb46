VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO antenna_case
  FOREIGN antenna_case 0 0 ;
  CLASS BLOCK ;
  SIZE 40 BY 24 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  18 2 22 18 ;
    END
  END VDD
  PIN in_a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 3.9 0.72 4.1 ;
    END
  END in_a
  PIN in_b
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.368000 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.351000 LAYER Metal3 ;
    ANTENNAMAXAREACAR 1.048433 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 7.9 0.72 8.1 ;
    END
  END in_b
  PIN out_y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.688000 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  39.28 11.9 40 12.1 ;
    END
  END out_y
  OBS
    LAYER Metal1 ;
     RECT  0 0 40 20 ;
  END
END antenna_case
END LIBRARY
