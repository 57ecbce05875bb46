// Transposed FIR of the inverse cavity response, made circular by feeding its first errors again.
module inverse_filter #(
  parameter int TAPS = 13,
  parameter int SUM_WIDTH = 29 + $clog2(TAPS + 1)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  tap_load,
  input  logic [TAPS*14-1:0]    tap_shadow,
  input  logic                  feed_fresh,   // error_in is the next error
  input  logic                  feed_refeed,  // the next error is the oldest stored one
  input  logic                  feed_store,   // keep this error for the wrap-around
  input  logic [15:0]           error_in,
  output logic [SUM_WIDTH-14:0] rounded       // rnd_13 of the filter output
);

  // TAPS

  logic signed [13:0] tap [TAPS];
  logic               tap_clk;

  // The taps change only when a filter commit is taken.
  clock_gate u_tap_gate (
    .clk        (clk),
    .enable     (tap_load),
    .test_enable(scan_en),
    .gated_clk  (tap_clk)
  );

  always_ff @(posedge tap_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < TAPS; j++) begin
        tap[j] <= '0;
      end
    end else begin
      for (int j = 0; j < TAPS; j++) begin
        tap[j] <= tap_shadow[14*j +: 14];
      end
    end
  end

  // ERROR REGISTER AND WRAP-AROUND STORE

  // stage1_error drives every tap. It is kept as one register so that
  // placement can clone it per group of taps.
  logic signed [15:0] stage1_error;
  logic               store_next;
  logic [15:0]        wrap_error [TAPS-1];
  logic               wrap_shift;
  logic               wrap_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_error <= '0;
      store_next <= 1'b0;
    end else begin
      store_next <= feed_store;
      if (feed_fresh) begin
        stage1_error <= error_in;
      end else if (feed_refeed) begin
        stage1_error <= wrap_error[0];
      end else begin
        stage1_error <= '0;
      end
    end
  end

  // The store shifts only while the first errors of a pass are kept and while
  // they are fed again at its end.
  assign wrap_shift = store_next | feed_refeed;

  clock_gate u_wrap_gate (
    .clk        (clk),
    .enable     (wrap_shift),
    .test_enable(scan_en),
    .gated_clk  (wrap_clk)
  );

  always_ff @(posedge wrap_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < TAPS - 1; i++) begin
        wrap_error[i] <= '0;
      end
    end else begin
      for (int i = 0; i < TAPS - 2; i++) begin
        wrap_error[i] <= wrap_error[i + 1];
      end
      wrap_error[TAPS - 2] <= stage1_error;
    end
  end

  // TAP RANKS

  // chain[j] is the sign-extended sum of taps j and above. chain[TAPS] is the
  // rounding constant of rnd_13, so the output needs no adder of its own.
  logic signed [SUM_WIDTH-1:0] chain [TAPS + 1];

  assign chain[TAPS] = SUM_WIDTH'(4096);

  for (genvar j = 0; j < TAPS; j++) begin : gen_tap
    localparam int WIDTH = 29 + $clog2(TAPS - j + 1);

    logic signed [29:0]      product;
    logic signed [WIDTH-1:0] stage2_sum;

    assign product = tap[j] * stage1_error;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage2_sum <= '0;
      end else begin
        stage2_sum <= WIDTH'(product) + WIDTH'(chain[j + 1]);
      end
    end

    assign chain[j] = SUM_WIDTH'(stage2_sum);
  end

  assign rounded = chain[0][SUM_WIDTH-1:13];

endmodule
