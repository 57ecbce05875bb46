VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gate_map_small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 600000 300000 ) ;
ROW ROW_0 CoreSite 280000 30240 N DO 600 BY 1 STEP 480 0 ;
COMPONENTS 17 ;
    - u_target.u_macro RM_IHPSG13_1P_512x16_c2_bm_bist + FIXED ( 20160 30240 ) FS ;
    - u_scheduler.u_apply_gate.u_cell sg13g2_slgcp_1 + PLACED ( 300000 30240 ) N ;
    - u_register_bank.u_tap_gate.u_cell sg13g2_slgcp_1 + PLACED ( 300000 120960 ) N ;
    - u_corrector.u_filter.u_tap_gate.u_cell sg13g2_slgcp_1
      + PLACED ( 480000 211680 ) FS ;
    - clkbuf_0_apply sg13g2_buf_16 + SOURCE TIMING + PLACED ( 320160 30240 ) N ;
    - clkbuf_leaf_0_apply sg13g2_buf_4 + SOURCE TIMING + PLACED ( 360000 34020 ) FS ;
    - clkload0 sg13g2_buf_4 + SOURCE TIMING + PLACED ( 380160 34020 ) FS ;
    - clkbuf_0_filter sg13g2_buf_16 + SOURCE TIMING + PLACED ( 500160 211680 ) FS ;
    - u_scheduler.step\[0\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 340320 30240 ) N ;
    - u_scheduler.step\[1\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 400320 37800 ) N ;
    - u_register_bank.tap\[0\]$_DFFE_PP0P_ sg13g2_dfrbpq_1 + PLACED ( 320160 120960 ) N ;
    - u_corrector.u_filter.tap\[0\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 520320 215460 ) N ;
    - u_corrector.u_filter.tap\[1\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 520320 219240 ) FS ;
    - u_corrector.u_filter.tap\[2\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 540480 223020 ) N ;
    - u_playback.sample\[0\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 420480 150000 ) N ;
    - _100_ sg13g2_nand2_1 + PLACED ( 440160 150000 ) N ;
    - FILLER_0_0 sg13g2_fill_2 + SOURCE DIST + PLACED ( 280000 30240 ) N ;
END COMPONENTS
PINS 1 ;
    - clk_dsp + NET clk_dsp + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + PLACED ( 300000 0 ) N ;
END PINS
NETS 8 ;
    - clk_dsp ( PIN clk_dsp ) ( u_scheduler.u_apply_gate.u_cell CLK ) ( u_register_bank.u_tap_gate.u_cell CLK )
      ( u_corrector.u_filter.u_tap_gate.u_cell CLK ) ( u_playback.sample\[0\]$_DFF_PP0_ CLK ) + USE CLOCK
      + ROUTED Metal2 ( 300000 0 ) ( * 30240 )
      NEW Metal2 ( 300000 30240 ) ( * 120960 ) ;
    - _001_ ( u_scheduler.u_apply_gate.u_cell GCLK ) ( clkbuf_0_apply A ) + USE CLOCK
      + ROUTED Metal2 ( 308000 32000 ) ( 321000 * ) ;
    - clknet_0_apply ( clkbuf_0_apply X ) ( u_scheduler.step\[0\]$_DFF_PP0_ CLK ) ( clkbuf_leaf_0_apply A )
      ( clkload0 A ) + USE CLOCK ;
    - clknet_leaf_0_apply ( clkbuf_leaf_0_apply X ) ( u_scheduler.step\[1\]$_DFF_PP0_ CLK ) + USE CLOCK ;
    - _002_ ( u_register_bank.u_tap_gate.u_cell GCLK ) ( u_register_bank.tap\[0\]$_DFFE_PP0P_ CLK ) + USE CLOCK ;
    - _003_ ( u_corrector.u_filter.u_tap_gate.u_cell GCLK ) ( clkbuf_0_filter A ) + USE CLOCK ;
    - clknet_0_filter ( clkbuf_0_filter X ) ( u_corrector.u_filter.tap\[0\]$_DFF_PP0_ CLK )
      ( u_corrector.u_filter.tap\[1\]$_DFF_PP0_ CLK )
      ( u_corrector.u_filter.tap\[2\]$_DFF_PP0_ CLK ) + USE CLOCK
      + ROUTED Metal3 ( 512000 213000 ) ( 545000 * )
      NEW Metal2 ( 545000 213000 ) ( * 226000 ) ;
    - _004_ ( u_corrector.u_filter.tap\[0\]$_DFF_PP0_ Q ) ( _100_ A ) + USE SIGNAL ;
END NETS
END DESIGN
