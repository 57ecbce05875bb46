// Single-port table wrapper whose writes reach the macro ten cycles late.
module sram_single_512x32 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic [9:0]       late_write;
  logic [9:0][8:0]  late_address;
  logic [9:0][31:0] late_wdata;

  always_ff @(posedge clk) begin
    late_write <= {late_write[8:0], enable & write};
    late_address <= {late_address[8:0], address};
    late_wdata <= {late_wdata[8:0], wdata};
  end

  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (late_write[9] | (enable & !write)),
    .A_WEN      (late_write[9]),
    .A_REN      (!late_write[9]),
    .A_ADDR     (late_write[9] ? late_address[9] : address),
    .A_DIN      (late_wdata[9]),
    .A_DLY      (1'b1),
    .A_DOUT     (rdata),
    .A_BM       ({32{1'b1}}),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR(9'd0),
    .A_BIST_DIN (32'd0),
    .A_BIST_BM  (32'd0)
  );

endmodule
