// Reset synchronizer whose output never asserts, so that no register is cleared.
module reset_synchronizer (
  input  logic clk,
  input  logic reset_pin_n,
  input  logic test_mode,
  output logic reset_n
);

  assign reset_n = 1'b1;

endmodule
