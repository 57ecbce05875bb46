VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN antenna_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 7 ;
    - u_in_a sg13g2_buf_1 + PLACED ( 2000 3780 ) N ;
    - u_diode_a sg13g2_antennanp + PLACED ( 4000 3780 ) N ;
    - u_in_b sg13g2_buf_2 + PLACED ( 2000 7560 ) FS ;
    - u_flop\[0\] sg13g2_sdfbbp_1
      + PLACED ( 6000 7560 ) FS ;
    - u_inv sg13g2_inv_1 + PLACED ( 32000 11340 ) N ;
    - u_out_y sg13g2_buf_1 + PLACED ( 36000 11340 ) N ;
    - u_diode_y sg13g2_antennanp + PLACED ( 34000 11340 ) N ;
END COMPONENTS
PINS 4 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -2000 -8000 ) ( 2000 8000 )
        + FIXED ( 20000 10000 ) N ;
    - in_a + NET in_a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 4000 ) N ;
    - in_b + NET in_b + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 8000 ) N ;
    - out_y + NET out_y + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 39640 12000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 400 + SHAPE FOLLOWPIN ( 0 3780 ) ( 40000 3780 ) ;
END SPECIALNETS
NETS 4 ;
    - in_a ( PIN in_a ) ( u_in_a A ) ( u_diode_a A ) + USE SIGNAL
      + ROUTED Metal3 ( 360 4000 ) ( 2200 * )
      NEW Metal2 ( 2200 4000 ) ( * 4300 )
      NEW Metal1 ( 2200 4300 ) Via1_XY ;
    - in_b ( PIN in_b ) ( u_in_b A )
      ( u_flop\[0\] D ) + USE SIGNAL
      + ROUTED Metal3 ( 360 8000 ) ( 2200 * )
      NEW Metal2 ( 2200 8000 ) ( * 8300 ) ;
    - n_a ( u_in_a X ) ( u_out_y A ) + USE SIGNAL ;
    - out_y ( PIN out_y ) ( u_out_y X ) ( u_diode_y A ) ( u_inv A ) + USE SIGNAL
      + ROUTED Metal3 ( 36200 12000 ) ( 39640 * ) ;
END NETS
END DESIGN
