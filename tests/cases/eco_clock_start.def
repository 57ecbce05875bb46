VERSION 5.8 ;
DESIGN eco_clock_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
COMPONENTS 21 ;
    - clkbuf_0_clk_dsp sg13g2_buf_16 + PLACED ( 10080 11340 ) N ;
    - clkbuf_1_0_0_clk_dsp sg13g2_buf_8 + PLACED ( 40320 41580 ) N ;
    - clkbuf_1_1_0_clk_dsp sg13g2_buf_8 + PLACED ( 40320 120960 ) N ;
    - clkbuf_1_0_1_clk_dsp sg13g2_buf_8 + PLACED ( 40320 79380 ) N ;
    - u_bank_gate.u_cell sg13g2_slgcp_1 + PLACED ( 60480 128520 ) N ;
    - clkbuf_0_gated sg13g2_buf_4 + PLACED ( 70560 136080 ) N ;
    - gated_reg0 sg13g2_dfrbpq_1 + PLACED ( 80640 136080 ) N ;
    - reg0 sg13g2_dfrbpq_1 + PLACED ( 50400 41580 ) N ;
    - reg1 sg13g2_dfrbpq_1 + PLACED ( 50400 49140 ) FS ;
    - reg2 sg13g2_dfrbpq_1 + PLACED ( 50400 120960 ) N ;
    - reg3 sg13g2_dfrbpq_1 + PLACED ( 50400 79380 ) N ;
    - reg4 sg13g2_dfrbpq_1 + PLACED ( 50400 86940 ) FS ;
    - read_clock_trunk_0 sg13g2_buf_16 + PLACED ( 45360 41580 ) N ;
    - read_clock_branch_0 sg13g2_buf_8 + PLACED ( 100800 41580 ) N ;
    - read_clock_leaf_0 sg13g2_buf_4 + PLACED ( 120960 41580 ) N ;
    - read_reg0 sg13g2_dfrbpq_1 + PLACED ( 126000 41580 ) N ;
    - read_reg1 sg13g2_dfrbpq_1 + PLACED ( 126000 49140 ) FS ;
    - sram_clock_branch_0 sg13g2_buf_8 + PLACED ( 120960 120960 ) N ;
    - sram_clock_leaf_0 sg13g2_buf_4 + PLACED ( 126000 120960 ) N ;
    - u_bank.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 130000 130000 ) N ;
    - spare_g00_flop_0 sg13g2_sdfrbpq_1 + PLACED ( 60480 56700 ) N ;
END COMPONENTS
NETS 12 ;
    - clk_dsp ( PIN clk_dsp ) ( clkbuf_0_clk_dsp A ) + USE CLOCK
      + ROUTED Metal3 ( 0 11800 ) ( 10300 * ) ;
    - clknet_0_clk_dsp ( clkbuf_0_clk_dsp X ) ( clkbuf_1_0_0_clk_dsp A ) ( clkbuf_1_1_0_clk_dsp A ) ( clkbuf_1_0_1_clk_dsp A ) + USE CLOCK
      + ROUTED Metal3 ( 11500 11800 ) ( 30000 * )
      NEW Metal4 ( 30000 11800 ) ( * 121400 )
      NEW Metal3 ( 30000 42000 ) ( 40500 * )
      NEW Metal3 ( 30000 79800 ) ( 40500 * )
      NEW Metal3 ( 30000 121400 ) ( 40500 * ) ;
    - clknet_1_0_0_clk_dsp ( clkbuf_1_0_0_clk_dsp X ) ( reg0 CLK ) ( reg1 CLK ) ( read_clock_trunk_0 A ) + USE CLOCK
      + ROUTED Metal2 ( 42000 42000 ) ( 50600 * )
      NEW Metal2 ( 46000 42000 ) ( * 49600 )
      NEW Metal2 ( 46000 49600 ) ( 50600 * ) ;
    - clknet_1_0_1_clk_dsp ( clkbuf_1_0_1_clk_dsp X ) ( reg3 CLK ) ( reg4 CLK ) + USE CLOCK
      + ROUTED Metal2 ( 42000 79800 ) ( 50600 * )
      NEW Metal2 ( 46000 79800 ) ( * 87400 )
      NEW Metal2 ( 46000 87400 ) ( 50600 * ) ;
    - clknet_1_1_0_clk_dsp ( clkbuf_1_1_0_clk_dsp X ) ( reg2 CLK ) ( sram_clock_branch_0 A ) ( u_bank_gate.u_cell CLK ) + USE CLOCK
      + ROUTED Metal2 ( 42000 121400 ) ( 50600 * )
      NEW Metal3 ( 50600 121400 ) ( 121200 * )
      NEW Metal2 ( 46000 121400 ) ( * 129000 )
      NEW Metal2 ( 46000 129000 ) ( 60700 * ) ;
    - gated_clk ( u_bank_gate.u_cell GCLK ) ( clkbuf_0_gated A ) + USE CLOCK
      + ROUTED Metal2 ( 64000 129000 ) ( * 136500 )
      NEW Metal2 ( 64000 136500 ) ( 70800 * ) ;
    - clknet_0_gated ( clkbuf_0_gated X ) ( gated_reg0 CLK ) + USE CLOCK
      + ROUTED Metal2 ( 72500 136500 ) ( 80800 * ) ;
    - read_clock_trunk_0_net ( read_clock_trunk_0 X ) ( read_clock_branch_0 A ) + USE CLOCK
      + ROUTED Metal3 ( 47000 42000 ) ( 101000 * ) ;
    - read_clock_branch_0_net ( read_clock_branch_0 X ) ( read_clock_leaf_0 A ) + USE CLOCK
      + ROUTED Metal2 ( 102500 42000 ) ( 121200 * ) ;
    - read_clock_leaf_0_net ( read_clock_leaf_0 X ) ( read_reg0 CLK ) ( read_reg1 CLK ) + USE CLOCK
      + ROUTED Metal2 ( 122500 42000 ) ( 126200 * )
      NEW Metal2 ( 124000 42000 ) ( * 49600 )
      NEW Metal2 ( 124000 49600 ) ( 126200 * ) ;
    - sram_clock_branch_0_net ( sram_clock_branch_0 X ) ( sram_clock_leaf_0 A ) + USE CLOCK
      + ROUTED Metal2 ( 122500 121400 ) ( 126200 * ) ;
    - sram_clock_leaf_0_net ( sram_clock_leaf_0 X ) ( u_bank.u_macro A_CLK ) ( u_bank.u_macro B_CLK ) + USE CLOCK
      + ROUTED Metal3 ( 127500 121400 ) ( 140000 * )
      NEW Metal4 ( 140000 121400 ) ( * 130000 )
      NEW Metal3 ( 127500 121400 ) ( 169000 * )
      NEW Metal4 ( 169000 121400 ) ( * 130000 ) ;
END NETS
END DESIGN
