VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO sg13g2_buf_1
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 1.92 BY 3.78 ;
  SITE CoreSite ;
END sg13g2_buf_1

MACRO sg13g2_sdfrbpq_1
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 15.36 BY 3.78 ;
  SITE CoreSite ;
END sg13g2_sdfrbpq_1

MACRO sg13g2_fill_8
  CLASS CORE SPACER ;
  ORIGIN 0 0 ;
  SIZE 3.84 BY 3.78 ;
  SITE CoreSite ;
END sg13g2_fill_8

END LIBRARY
