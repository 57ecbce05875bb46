// SINGLE-PORT 512 X 32
// Each model runs the kit's behavioural core and reports the enables that it sees at each clock
// edge to the testbench's sram_watch package, which tells the six instances apart by name.
module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM
);

  int index = -1;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH(32),
    .P_ADDR_WIDTH(9)
  ) i_SRAM_1P_behavioral_bm_bist (.*);

  initial index = sram_watch::place($sformatf("%m"));

  always @(posedge A_CLK) sram_watch::single_port(index, A_MEN, A_WEN, A_REN, A_ADDR);

endmodule

// SINGLE-PORT 512 X 16
module RM_IHPSG13_1P_512x16_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [15:0] A_DIN,
  input         A_DLY,
  output [15:0] A_DOUT,
  input  [15:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [15:0] A_BIST_DIN,
  input  [15:0] A_BIST_BM
);

  int index = -1;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH(16),
    .P_ADDR_WIDTH(9)
  ) i_SRAM_1P_behavioral_bm_bist (.*);

  initial index = sram_watch::place($sformatf("%m"));

  always @(posedge A_CLK) sram_watch::single_port(index, A_MEN, A_WEN, A_REN, A_ADDR);

endmodule

// TWO-PORT 512 X 32
module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM,
  input         B_CLK,
  input         B_MEN,
  input         B_WEN,
  input         B_REN,
  input  [8:0]  B_ADDR,
  input  [31:0] B_DIN,
  input         B_DLY,
  output [31:0] B_DOUT,
  input  [31:0] B_BM,
  input         B_BIST_CLK,
  input         B_BIST_EN,
  input         B_BIST_MEN,
  input         B_BIST_WEN,
  input         B_BIST_REN,
  input  [8:0]  B_BIST_ADDR,
  input  [31:0] B_BIST_DIN,
  input  [31:0] B_BIST_BM
);

  int index = -1;

  SRAM_2P_behavioral_bm_bist #(
    .P_DATA_WIDTH(32),
    .P_ADDR_WIDTH(9)
  ) i_SRAM_2P_behavioral_bm_bist (.*);

  initial index = sram_watch::place($sformatf("%m"));

  // Both ports run on clk_dsp in this design, so one edge reports both.
  always @(posedge A_CLK) sram_watch::two_port(index, A_MEN, A_WEN, A_REN, A_ADDR, B_MEN, B_WEN, B_REN, B_ADDR);

endmodule
