// Turn phase from the timing receiver's frequency word and revolution marker.
module phase_accumulator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tmr_marker,
  input  logic [31:0] tmr_freq,
  output logic        marker,
  output logic [31:0] frequency,
  output logic [31:0] phase,
  output logic        sample_valid
);

  logic        input_marker;
  logic [31:0] input_frequency;
  logic        input_valid;     // high from the first edge outside reset
  logic [31:0] stage1_phase;    // phase of the previous cycle

  // INPUT RANK
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_marker <= 1'b0;
      input_frequency <= 32'd0;
      input_valid <= 1'b0;
    end else begin
      input_marker <= tmr_marker;
      input_frequency <= tmr_freq;
      input_valid <= 1'b1;
    end
  end

  // PHASE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_phase <= 32'd0;
    end else if (input_marker) begin
      stage1_phase <= 32'd0;
    end else begin
      stage1_phase <= stage1_phase + input_frequency;
    end
  end

  assign marker = input_marker;
  assign frequency = input_frequency;
  assign phase = stage1_phase;
  assign sample_valid = input_valid;

endmodule
