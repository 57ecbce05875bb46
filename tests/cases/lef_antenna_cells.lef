VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO sg13g2_buf_1
  CLASS CORE ;
  SIZE 1.92 BY 3.78 ;
  PIN A
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 LAYER Metal1 ;
    PORT
      LAYER Metal1 ;
        RECT 0.2 1.0 0.5 1.5 ;
    END
  END A
  PIN X
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal1 ;
    PORT
      LAYER Metal1 ;
        RECT 1.4 1.0 1.7 1.5 ;
    END
  END X
  PIN VDD
    USE POWER ;
    PORT
      LAYER Metal1 ;
        RECT 0 3.63 1.92 3.93 ;
    END
  END VDD
  PIN VSS
    USE GROUND ;
    PORT
      LAYER Metal1 ;
        RECT 0 -0.15 1.92 0.15 ;
    END
  END VSS
END sg13g2_buf_1

MACRO sg13g2_buf_2
  CLASS CORE ;
  SIZE 2.4 BY 3.78 ;
  PIN A
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.2132 LAYER Metal1 ;
    PORT
      LAYER Metal1 ;
        RECT 0.2 1.0 0.5 1.5 ;
    END
  END A
  PIN X
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 LAYER Metal1 ;
    PORT
      LAYER Metal1 ;
        RECT 1.9 1.0 2.2 1.5 ;
    END
  END X
END sg13g2_buf_2

MACRO sg13g2_inv_1
  CLASS CORE ;
  SIZE 1.44 BY 3.78 ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.2418 LAYER Metal1 ;
    PORT
      LAYER Metal1 ;
        RECT 0.2 1.0 0.5 1.5 ;
    END
  END A
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6324 LAYER Metal1 ;
    PORT
      LAYER Metal1 ;
        RECT 0.9 1.0 1.2 1.5 ;
    END
  END Y
END sg13g2_inv_1

MACRO sg13g2_sdfbbp_1
  CLASS CORE ;
  SIZE 24.96 BY 3.78 ;
  PIN D
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALCUTAREA 0.0361 LAYER Via1 ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1378 LAYER Metal1 ;
      ANTENNAGATEAREA 0.1378 LAYER Metal2 ;
    PORT
      LAYER Metal1 ;
        RECT 1.68 1.62 2.05 2.055 ;
      LAYER Metal2 ;
        RECT 1.645 1.58 2.205 1.86 ;
    END
  END D
END sg13g2_sdfbbp_1

MACRO sg13g2_antennanp
  CLASS CORE ANTENNACELL ;
  SIZE 1.44 BY 3.78 ;
  PIN A
    USE SIGNAL ;
    ANTENNADIFFAREA 2.0154 LAYER Metal1 ;
    PORT
      LAYER Metal1 ;
        RECT 0.5 1.0 0.9 2.5 ;
    END
  END A
END sg13g2_antennanp

END LIBRARY
