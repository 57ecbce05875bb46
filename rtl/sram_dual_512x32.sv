// Two-port 512 x 32 SRAM, port A reads and port B writes.
module sram_dual_512x32 (
  input  logic        clk,
  input  logic        a_enable,
  input  logic [8:0]  a_address,
  output logic [31:0] a_rdata,
  input  logic        b_enable,
  input  logic [8:0]  b_address,
  input  logic [31:0] b_wdata
);

  logic [31:0] b_rdata_unused;  // port B never reads

  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_enable),
    .A_WEN       (1'b0),
    .A_REN       (a_enable),
    .A_ADDR      (a_address),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (a_rdata),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (b_enable),
    .B_WEN       (b_enable),
    .B_REN       (1'b0),
    .B_ADDR      (b_address),
    .B_DIN       (b_wdata),
    .B_DLY       (1'b1),
    .B_DOUT      (b_rdata_unused),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

endmodule
