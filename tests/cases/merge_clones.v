module top (clk, rst_n, d, se, y0, y1);
  input clk;
  input rst_n;
  input d;
  input se;
  output y0;
  output y1;
  wire q;
  wire q_clone;
  wire clk_a;
  wire clk_b;
  wire se_n;
  wire se_b;
  wire d_far;
 sg13g2_buf_4 clock_a (.X(clk_a),
    .A(clk));
 sg13g2_buf_4 clock_b (.X(clk_b),
    .A(clk));
 sg13g2_inv_1 enable_inverter_1 (.Y(se_n),
    .A(se));
 sg13g2_inv_1 enable_inverter_2 (.Y(se_b),
    .A(se_n));
 sg13g2_buf_1 data_far (.X(d_far),
    .A(d));
 sg13g2_sdfrbpq_1 \error[3]$_DFF_PP0_  (.Q(q),
    .CLK(clk_a),
    .RESET_B(rst_n),
    .SCD(d),
    .D(d),
    .SCE(se));
 sg13g2_sdfrbpq_2 \error_clone1[3]$_DFF_PP0_  (.Q(q_clone),
    .CLK(clk_b),
    .RESET_B(rst_n),
    .SCD(q),
    .D(d_far),
    .SCE(se_b));
 sg13g2_buf_1 out0 (.X(y0),
    .A(q));
 sg13g2_buf_1 out1 (.X(y1),
    .A(q_clone));
endmodule
