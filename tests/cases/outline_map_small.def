VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN outline_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 320000 200000 ) ;

COMPONENTS 142 ;
    - u_capture.u_capture_bank0.u_macro RM_IHPSG13_2P_64x8_case + FIXED ( 20160 22680 ) FS ;
    - u_corrector.u_target_memory.u_macro RM_IHPSG13_1P_64x8_case + FIXED ( 210240 128520 ) N ;
    - u_logic.stage_0_0 sg13g2_sdfrbpq_1 + PLACED ( 20160 94500 ) N ;
    - u_logic.buffer_0_1 sg13g2_buf_1 + PLACED ( 35520 94500 ) N ;
    - FILLER_0_2 sg13g2_fill_8 + PLACED ( 37440 94500 ) N ;
    - u_logic.stage_0_3 sg13g2_sdfrbpq_1 + PLACED ( 41280 94500 ) N ;
    - u_logic.buffer_0_4 sg13g2_buf_1 + PLACED ( 56640 94500 ) N ;
    - FILLER_0_5 sg13g2_fill_8 + PLACED ( 58560 94500 ) N ;
    - u_logic.stage_0_6 sg13g2_sdfrbpq_1 + PLACED ( 62400 94500 ) N ;
    - u_logic.buffer_0_7 sg13g2_buf_1 + PLACED ( 77760 94500 ) N ;
    - FILLER_0_8 sg13g2_fill_8 + PLACED ( 79680 94500 ) N ;
    - u_logic.stage_0_9 sg13g2_sdfrbpq_1 + PLACED ( 83520 94500 ) N ;
    - u_logic.buffer_0_10 sg13g2_buf_1 + PLACED ( 98880 94500 ) N ;
    - FILLER_0_11 sg13g2_fill_8 + PLACED ( 100800 94500 ) N ;
    - u_logic.stage_0_12 sg13g2_sdfrbpq_1 + PLACED ( 104640 94500 ) N ;
    - u_logic.buffer_0_13 sg13g2_buf_1 + PLACED ( 120000 94500 ) N ;
    - FILLER_0_14 sg13g2_fill_8 + PLACED ( 121920 94500 ) N ;
    - u_logic.stage_0_15 sg13g2_sdfrbpq_1 + PLACED ( 125760 94500 ) N ;
    - u_logic.buffer_0_16 sg13g2_buf_1 + PLACED ( 141120 94500 ) N ;
    - FILLER_0_17 sg13g2_fill_8 + PLACED ( 143040 94500 ) N ;
    - u_logic.stage_0_18 sg13g2_sdfrbpq_1 + PLACED ( 146880 94500 ) N ;
    - u_logic.buffer_0_19 sg13g2_buf_1 + PLACED ( 162240 94500 ) N ;
    - FILLER_0_20 sg13g2_fill_8 + PLACED ( 164160 94500 ) N ;
    - u_logic.stage_0_21 sg13g2_sdfrbpq_1 + PLACED ( 168000 94500 ) N ;
    - u_logic.buffer_0_22 sg13g2_buf_1 + PLACED ( 183360 94500 ) N ;
    - u_logic.buffer_1_0 sg13g2_buf_1 + PLACED ( 20160 98280 ) FS ;
    - FILLER_1_1 sg13g2_fill_8 + PLACED ( 22080 98280 ) FS ;
    - u_logic.stage_1_2 sg13g2_sdfrbpq_1 + PLACED ( 25920 98280 ) FS ;
    - u_logic.buffer_1_3 sg13g2_buf_1 + PLACED ( 41280 98280 ) FS ;
    - FILLER_1_4 sg13g2_fill_8 + PLACED ( 43200 98280 ) FS ;
    - u_logic.stage_1_5 sg13g2_sdfrbpq_1 + PLACED ( 47040 98280 ) FS ;
    - u_logic.buffer_1_6 sg13g2_buf_1 + PLACED ( 62400 98280 ) FS ;
    - FILLER_1_7 sg13g2_fill_8 + PLACED ( 64320 98280 ) FS ;
    - u_logic.stage_1_8 sg13g2_sdfrbpq_1 + PLACED ( 68160 98280 ) FS ;
    - u_logic.buffer_1_9 sg13g2_buf_1 + PLACED ( 83520 98280 ) FS ;
    - FILLER_1_10 sg13g2_fill_8 + PLACED ( 85440 98280 ) FS ;
    - u_logic.stage_1_11 sg13g2_sdfrbpq_1 + PLACED ( 89280 98280 ) FS ;
    - u_logic.buffer_1_12 sg13g2_buf_1 + PLACED ( 104640 98280 ) FS ;
    - FILLER_1_13 sg13g2_fill_8 + PLACED ( 106560 98280 ) FS ;
    - u_logic.stage_1_14 sg13g2_sdfrbpq_1 + PLACED ( 110400 98280 ) FS ;
    - u_logic.buffer_1_15 sg13g2_buf_1 + PLACED ( 125760 98280 ) FS ;
    - FILLER_1_16 sg13g2_fill_8 + PLACED ( 127680 98280 ) FS ;
    - u_logic.stage_1_17 sg13g2_sdfrbpq_1 + PLACED ( 131520 98280 ) FS ;
    - u_logic.buffer_1_18 sg13g2_buf_1 + PLACED ( 146880 98280 ) FS ;
    - FILLER_1_19 sg13g2_fill_8 + PLACED ( 148800 98280 ) FS ;
    - u_logic.stage_1_20 sg13g2_sdfrbpq_1 + PLACED ( 152640 98280 ) FS ;
    - u_logic.buffer_1_21 sg13g2_buf_1 + PLACED ( 168000 98280 ) FS ;
    - FILLER_1_22 sg13g2_fill_8 + PLACED ( 169920 98280 ) FS ;
    - u_logic.stage_1_23 sg13g2_sdfrbpq_1 + PLACED ( 173760 98280 ) FS ;
    - FILLER_2_0 sg13g2_fill_8 + PLACED ( 20160 102060 ) N ;
    - u_logic.stage_2_1 sg13g2_sdfrbpq_1 + PLACED ( 24000 102060 ) N ;
    - u_logic.buffer_2_2 sg13g2_buf_1 + PLACED ( 39360 102060 ) N ;
    - FILLER_2_3 sg13g2_fill_8 + PLACED ( 41280 102060 ) N ;
    - u_logic.stage_2_4 sg13g2_sdfrbpq_1 + PLACED ( 45120 102060 ) N ;
    - u_logic.buffer_2_5 sg13g2_buf_1 + PLACED ( 60480 102060 ) N ;
    - FILLER_2_6 sg13g2_fill_8 + PLACED ( 62400 102060 ) N ;
    - u_logic.stage_2_7 sg13g2_sdfrbpq_1 + PLACED ( 66240 102060 ) N ;
    - u_logic.buffer_2_8 sg13g2_buf_1 + PLACED ( 81600 102060 ) N ;
    - FILLER_2_9 sg13g2_fill_8 + PLACED ( 83520 102060 ) N ;
    - u_logic.stage_2_10 sg13g2_sdfrbpq_1 + PLACED ( 87360 102060 ) N ;
    - u_logic.buffer_2_11 sg13g2_buf_1 + PLACED ( 102720 102060 ) N ;
    - FILLER_2_12 sg13g2_fill_8 + PLACED ( 104640 102060 ) N ;
    - u_logic.stage_2_13 sg13g2_sdfrbpq_1 + PLACED ( 108480 102060 ) N ;
    - u_logic.buffer_2_14 sg13g2_buf_1 + PLACED ( 123840 102060 ) N ;
    - FILLER_2_15 sg13g2_fill_8 + PLACED ( 125760 102060 ) N ;
    - u_logic.stage_2_16 sg13g2_sdfrbpq_1 + PLACED ( 129600 102060 ) N ;
    - u_logic.buffer_2_17 sg13g2_buf_1 + PLACED ( 144960 102060 ) N ;
    - FILLER_2_18 sg13g2_fill_8 + PLACED ( 146880 102060 ) N ;
    - u_logic.stage_2_19 sg13g2_sdfrbpq_1 + PLACED ( 150720 102060 ) N ;
    - u_logic.buffer_2_20 sg13g2_buf_1 + PLACED ( 166080 102060 ) N ;
    - FILLER_2_21 sg13g2_fill_8 + PLACED ( 168000 102060 ) N ;
    - u_logic.stage_2_22 sg13g2_sdfrbpq_1 + PLACED ( 171840 102060 ) N ;
    - u_logic.stage_3_0 sg13g2_sdfrbpq_1 + PLACED ( 20160 105840 ) FS ;
    - u_logic.buffer_3_1 sg13g2_buf_1 + PLACED ( 35520 105840 ) FS ;
    - FILLER_3_2 sg13g2_fill_8 + PLACED ( 37440 105840 ) FS ;
    - u_logic.stage_3_3 sg13g2_sdfrbpq_1 + PLACED ( 41280 105840 ) FS ;
    - u_logic.buffer_3_4 sg13g2_buf_1 + PLACED ( 56640 105840 ) FS ;
    - FILLER_3_5 sg13g2_fill_8 + PLACED ( 58560 105840 ) FS ;
    - u_logic.stage_3_6 sg13g2_sdfrbpq_1 + PLACED ( 62400 105840 ) FS ;
    - u_logic.buffer_3_7 sg13g2_buf_1 + PLACED ( 77760 105840 ) FS ;
    - FILLER_3_8 sg13g2_fill_8 + PLACED ( 79680 105840 ) FS ;
    - u_logic.stage_3_9 sg13g2_sdfrbpq_1 + PLACED ( 83520 105840 ) FS ;
    - u_logic.buffer_3_10 sg13g2_buf_1 + PLACED ( 98880 105840 ) FS ;
    - FILLER_3_11 sg13g2_fill_8 + PLACED ( 100800 105840 ) FS ;
    - u_logic.stage_3_12 sg13g2_sdfrbpq_1 + PLACED ( 104640 105840 ) FS ;
    - u_logic.buffer_3_13 sg13g2_buf_1 + PLACED ( 120000 105840 ) FS ;
    - FILLER_3_14 sg13g2_fill_8 + PLACED ( 121920 105840 ) FS ;
    - u_logic.stage_3_15 sg13g2_sdfrbpq_1 + PLACED ( 125760 105840 ) FS ;
    - u_logic.buffer_3_16 sg13g2_buf_1 + PLACED ( 141120 105840 ) FS ;
    - FILLER_3_17 sg13g2_fill_8 + PLACED ( 143040 105840 ) FS ;
    - u_logic.stage_3_18 sg13g2_sdfrbpq_1 + PLACED ( 146880 105840 ) FS ;
    - u_logic.buffer_3_19 sg13g2_buf_1 + PLACED ( 162240 105840 ) FS ;
    - FILLER_3_20 sg13g2_fill_8 + PLACED ( 164160 105840 ) FS ;
    - u_logic.stage_3_21 sg13g2_sdfrbpq_1 + PLACED ( 168000 105840 ) FS ;
    - u_logic.buffer_3_22 sg13g2_buf_1 + PLACED ( 183360 105840 ) FS ;
    - u_logic.buffer_4_0 sg13g2_buf_1 + PLACED ( 20160 109620 ) N ;
    - FILLER_4_1 sg13g2_fill_8 + PLACED ( 22080 109620 ) N ;
    - u_logic.stage_4_2 sg13g2_sdfrbpq_1 + PLACED ( 25920 109620 ) N ;
    - u_logic.buffer_4_3 sg13g2_buf_1 + PLACED ( 41280 109620 ) N ;
    - FILLER_4_4 sg13g2_fill_8 + PLACED ( 43200 109620 ) N ;
    - u_logic.stage_4_5 sg13g2_sdfrbpq_1 + PLACED ( 47040 109620 ) N ;
    - u_logic.buffer_4_6 sg13g2_buf_1 + PLACED ( 62400 109620 ) N ;
    - FILLER_4_7 sg13g2_fill_8 + PLACED ( 64320 109620 ) N ;
    - u_logic.stage_4_8 sg13g2_sdfrbpq_1 + PLACED ( 68160 109620 ) N ;
    - u_logic.buffer_4_9 sg13g2_buf_1 + PLACED ( 83520 109620 ) N ;
    - FILLER_4_10 sg13g2_fill_8 + PLACED ( 85440 109620 ) N ;
    - u_logic.stage_4_11 sg13g2_sdfrbpq_1 + PLACED ( 89280 109620 ) N ;
    - u_logic.buffer_4_12 sg13g2_buf_1 + PLACED ( 104640 109620 ) N ;
    - FILLER_4_13 sg13g2_fill_8 + PLACED ( 106560 109620 ) N ;
    - u_logic.stage_4_14 sg13g2_sdfrbpq_1 + PLACED ( 110400 109620 ) N ;
    - u_logic.buffer_4_15 sg13g2_buf_1 + PLACED ( 125760 109620 ) N ;
    - FILLER_4_16 sg13g2_fill_8 + PLACED ( 127680 109620 ) N ;
    - u_logic.stage_4_17 sg13g2_sdfrbpq_1 + PLACED ( 131520 109620 ) N ;
    - u_logic.buffer_4_18 sg13g2_buf_1 + PLACED ( 146880 109620 ) N ;
    - FILLER_4_19 sg13g2_fill_8 + PLACED ( 148800 109620 ) N ;
    - u_logic.stage_4_20 sg13g2_sdfrbpq_1 + PLACED ( 152640 109620 ) N ;
    - u_logic.buffer_4_21 sg13g2_buf_1 + PLACED ( 168000 109620 ) N ;
    - FILLER_4_22 sg13g2_fill_8 + PLACED ( 169920 109620 ) N ;
    - u_logic.stage_4_23 sg13g2_sdfrbpq_1 + PLACED ( 173760 109620 ) N ;
    - FILLER_5_0 sg13g2_fill_8 + PLACED ( 20160 113400 ) FS ;
    - u_logic.stage_5_1 sg13g2_sdfrbpq_1 + PLACED ( 24000 113400 ) FS ;
    - u_logic.buffer_5_2 sg13g2_buf_1 + PLACED ( 39360 113400 ) FS ;
    - FILLER_5_3 sg13g2_fill_8 + PLACED ( 41280 113400 ) FS ;
    - u_logic.stage_5_4 sg13g2_sdfrbpq_1 + PLACED ( 45120 113400 ) FS ;
    - u_logic.buffer_5_5 sg13g2_buf_1 + PLACED ( 60480 113400 ) FS ;
    - FILLER_5_6 sg13g2_fill_8 + PLACED ( 62400 113400 ) FS ;
    - u_logic.stage_5_7 sg13g2_sdfrbpq_1 + PLACED ( 66240 113400 ) FS ;
    - u_logic.buffer_5_8 sg13g2_buf_1 + PLACED ( 81600 113400 ) FS ;
    - FILLER_5_9 sg13g2_fill_8 + PLACED ( 83520 113400 ) FS ;
    - u_logic.stage_5_10 sg13g2_sdfrbpq_1 + PLACED ( 87360 113400 ) FS ;
    - u_logic.buffer_5_11 sg13g2_buf_1 + PLACED ( 102720 113400 ) FS ;
    - FILLER_5_12 sg13g2_fill_8 + PLACED ( 104640 113400 ) FS ;
    - u_logic.stage_5_13 sg13g2_sdfrbpq_1 + PLACED ( 108480 113400 ) FS ;
    - u_logic.buffer_5_14 sg13g2_buf_1 + PLACED ( 123840 113400 ) FS ;
    - FILLER_5_15 sg13g2_fill_8 + PLACED ( 125760 113400 ) FS ;
    - u_logic.stage_5_16 sg13g2_sdfrbpq_1 + PLACED ( 129600 113400 ) FS ;
    - u_logic.buffer_5_17 sg13g2_buf_1 + PLACED ( 144960 113400 ) FS ;
    - FILLER_5_18 sg13g2_fill_8 + PLACED ( 146880 113400 ) FS ;
    - u_logic.stage_5_19 sg13g2_sdfrbpq_1 + PLACED ( 150720 113400 ) FS ;
    - u_logic.buffer_5_20 sg13g2_buf_1 + PLACED ( 166080 113400 ) FS ;
    - FILLER_5_21 sg13g2_fill_8 + PLACED ( 168000 113400 ) FS ;
    - u_logic.stage_5_22 sg13g2_sdfrbpq_1 + PLACED ( 171840 113400 ) FS ;
END COMPONENTS

PINS 13 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -2000 -80000 ) ( 2000 80000 )
        + FIXED ( 160000 100000 ) N ;
    - cfg_addr[0] + NET cfg_addr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 100380 ) N ;
    - cfg_addr[1] + NET cfg_addr[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 101220 ) N ;
    - cfg_req + NET cfg_req + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 102060 ) N ;
    - tmr_marker + NET tmr_marker + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 150240 199640 ) N ;
    - dac_data[0] + NET dac_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 319640 60060 ) N ;
    - dac_data[1] + NET dac_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 319640 60900 ) N ;
    - dac_valid + NET dac_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 319640 61740 ) N ;
    - rst_dsp_n + NET rst_dsp_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 20640 360 ) N ;
    - clk_dsp + NET clk_dsp + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 21600 360 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 70080 360 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 250080 360 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 252000 360 ) N ;
END PINS

END DESIGN
