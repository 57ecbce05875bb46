VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO lef_pins_case
  FOREIGN lef_pins_case 0 0 ;
  CLASS BLOCK ;
  SIZE 40.32 BY 30.24 ;
END lef_pins_case

END LIBRARY
