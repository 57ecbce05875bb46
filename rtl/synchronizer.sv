// Two-flop synchronizer for a level that crosses into the clk domain.
module synchronizer #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] metastable;
  logic [WIDTH-1:0] settled;

  always_ff @(posedge clk) begin
    metastable <= data_in;
    settled <= metastable;
  end

  assign data_out = settled;

endmodule
