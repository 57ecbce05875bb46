VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gate_map_none ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 600000 300000 ) ;
ROW ROW_0 CoreSite 280000 30240 N DO 600 BY 1 STEP 480 0 ;
COMPONENTS 6 ;
    - u_target.u_macro RM_IHPSG13_1P_512x16_c2_bm_bist + FIXED ( 20160 30240 ) FS ;
    - clkbuf_0_clk_dsp sg13g2_buf_16 + SOURCE TIMING + PLACED ( 320160 30240 ) N ;
    - u_scheduler.step\[0\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 340320 30240 ) N ;
    - u_scheduler.step\[1\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 400320 37800 ) N ;
    - u_register_bank.tap\[0\]$_DFFE_PP0P_ sg13g2_dfrbpq_1 + PLACED ( 320160 120960 ) N ;
    - FILLER_0_0 sg13g2_fill_2 + SOURCE DIST + PLACED ( 280000 30240 ) N ;
END COMPONENTS
PINS 1 ;
    - clk_dsp + NET clk_dsp + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + PLACED ( 300000 0 ) N ;
END PINS
NETS 2 ;
    - clk_dsp ( PIN clk_dsp ) ( clkbuf_0_clk_dsp A ) + USE CLOCK
      + ROUTED Metal2 ( 300000 0 ) ( * 30240 ) ;
    - clknet_0_clk_dsp ( clkbuf_0_clk_dsp X ) ( u_scheduler.step\[0\]$_DFF_PP0_ CLK )
      ( u_scheduler.step\[1\]$_DFF_PP0_ CLK ) ( u_register_bank.tap\[0\]$_DFFE_PP0P_ CLK ) + USE CLOCK ;
END NETS
END DESIGN
