VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO RM_IHPSG13_2P_64x8_case
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 120 BY 60 ;
END RM_IHPSG13_2P_64x8_case

MACRO RM_IHPSG13_1P_64x8_case
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 90 BY 50 ;
END RM_IHPSG13_1P_64x8_case

END LIBRARY
