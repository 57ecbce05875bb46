// Reset synchronizer that times both assertion and release to the clk domain.
module reset_synchronizer (
  input  logic clk,
  input  logic reset_pin_n,
  input  logic test_mode,
  output logic reset_n
);

  logic synchronized_n;

  // The pin is sampled like data, so the domain's asynchronous clears start
  // at a clock edge and their paths into the SRAM pins can be timed.
  synchronizer #(
    .WIDTH(1)
  ) u_synchronizer (
    .clk     (clk),
    .data_in (reset_pin_n),
    .data_out(synchronized_n)
  );

  assign reset_n = test_mode ? reset_pin_n : synchronized_n;

endmodule
