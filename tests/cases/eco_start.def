VERSION 5.8 ;
DESIGN eco_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 4 ;
    - u_gate sg13g2_or2_1 + PLACED ( 10080 3780 ) N ;
    - u_flop sg13g2_dfrbpq_1 + PLACED ( 20160 3780 ) FS ;
    - FILLER_0_0 sg13g2_fill_8 + SOURCE DIST + PLACED ( 30240 3780 ) N ;
    - FILLER_0_8 sg13g2_fill_2 + SOURCE DIST + PLACED ( 34080 3780 ) N ;
END COMPONENTS
NETS 2 ;
    - a ( u_gate A ) ( u_flop Q )
      + ROUTED Metal2 ( 12000 4000 ) ( 21000 * ) ;
    - b ( u_gate X ) ( u_flop D )
      + ROUTED Metal2 ( 13000 5000 ) ( 22000 * ) ;
END NETS
END DESIGN
