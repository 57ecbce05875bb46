// Pulse settings, positions, window test and priority select for playback.
module stacking_scheduler (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         marker,
  input  logic [31:0]  frequency,
  input  logic [31:0]  phase,
  input  logic         sample_valid,
  input  logic [127:0] position_shadow,    // pulse p in [32*p +: 32]
  input  logic [127:0] increment_shadow,
  input  logic [35:0]  start_shadow,       // pulse p in [9*p +: 9]
  input  logic [39:0]  length_shadow,      // pulse p in [10*p +: 10]
  input  logic [63:0]  amplitude_shadow,   // pulse p in [16*p +: 16]
  input  logic [3:0]   enable_shadow,
  input  logic [3:0]   capture_shadow,
  input  logic [3:0]   position_written,
  input  logic         pulse_pending,
  output logic         pulse_applied,
  input  logic         swap_request,
  input  logic         engine_busy,
  output logic         swap_pending,
  output logic         active_table,
  input  logic         interval_next_running,
  input  logic         interval_next_bank,
  output logic [8:0]   stage1_address,
  output logic [15:0]  stage1_fraction,
  output logic [15:0]  stage1_amplitude,
  output logic         stage1_select,
  output logic         stage1_capture,
  output logic         stage1_bank,
  output logic         stage1_valid
);

  logic        active_enable [4];
  logic        active_capture [4];
  logic [8:0]  active_start [4];
  logic [9:0]  active_length [4];
  logic [15:0] active_amplitude [4];
  logic [31:0] active_increment [4];
  logic [31:0] position [4];
  logic        tag_running;
  logic        tag_bank;

  logic        apply;
  logic        apply_clk;
  logic        marker_clk;
  logic        swap_now;
  logic        running_now;
  logic        bank_now;
  logic        load_position [4];
  logic        enable_now [4];
  logic        capture_now [4];
  logic [8:0]  start_now [4];
  logic [9:0]  length_now [4];
  logic [15:0] amplitude_now [4];
  logic [31:0] increment_now [4];
  logic [31:0] next_position [4];
  logic [31:0] operand_phase [4];
  logic [31:0] operand_step [4];
  logic [31:0] operand_position [4];
  logic [31:0] offset [4];
  logic        live [4];
  logic [8:0]  address [4];
  logic        any_live;
  logic [8:0]  winner_address;
  logic [15:0] winner_fraction;
  logic [15:0] winner_amplitude;
  logic        winner_capture;

  // MARKER ACTIONS
  // The group is applied once per commit. Without the pulse_applied term a
  // marker in the cycle right after an application would see the pending
  // bit that the register bank is still clearing.
  assign apply = marker & pulse_pending & ~pulse_applied;
  assign swap_now = marker & swap_pending & ~engine_busy;
  assign running_now = marker ? interval_next_running : tag_running;
  assign bank_now = marker ? interval_next_bank : tag_bank;

  // SETTINGS IN FORCE FOR THIS CYCLE
  for (genvar p = 0; p < 4; p++) begin : pulse
    assign load_position[p] = apply & position_written[p];
    assign enable_now[p] = apply ? enable_shadow[p] : active_enable[p];
    assign capture_now[p] = apply ? capture_shadow[p] : active_capture[p];
    assign start_now[p] = apply ? start_shadow[9*p +: 9] : active_start[p];
    assign length_now[p] = apply ? length_shadow[10*p +: 10] : active_length[p];
    assign amplitude_now[p] = apply ? amplitude_shadow[16*p +: 16] : active_amplitude[p];
    assign increment_now[p] = apply ? increment_shadow[32*p +: 32] : active_increment[p];
    assign next_position[p] = load_position[p] ? position_shadow[32*p +: 32] : position[p] + increment_now[p];

    // Offset phase + frequency - position in one three-input sum. At a marker
    // the phase is 0 and the offset is minus the new position, written as
    // ~increment + 1 - position when the position steps.
    assign operand_phase[p] = !marker ? phase : load_position[p] ? 32'd0 : ~increment_now[p];
    assign operand_step[p] = !marker ? frequency : load_position[p] ? 32'd0 : 32'd1;
    assign operand_position[p] = load_position[p] ? position_shadow[32*p +: 32] : position[p];
    assign offset[p] = operand_phase[p] + operand_step[p] - operand_position[p];

    assign live[p] = enable_now[p] & ({1'b0, offset[p][31:23]} < length_now[p]);
    assign address[p] = start_now[p] + offset[p][31:23];
  end

  // PRIORITY SELECT
  always_comb begin
    winner_address = address[3];
    winner_fraction = offset[3][22:7];
    winner_amplitude = amplitude_now[3];
    winner_capture = capture_now[3];
    for (int p = 2; p >= 0; p--) begin
      if (live[p]) begin
        winner_address = address[p];
        winner_fraction = offset[p][22:7];
        winner_amplitude = amplitude_now[p];
        winner_capture = capture_now[p];
      end
    end
  end

  assign any_live = live[0] | live[1] | live[2] | live[3];

  // ACTIVE SETTINGS AND POSITIONS
  // The settings change only when a commit is applied, and the positions only
  // at a marker, so both groups are clocked in those cycles alone, and each
  // clock edge that reaches them loads.
  clock_gate u_apply_gate (
    .clk        (clk),
    .enable     (apply),
    .test_enable(scan_en),
    .gated_clk  (apply_clk)
  );

  clock_gate u_marker_gate (
    .clk        (clk),
    .enable     (marker),
    .test_enable(scan_en),
    .gated_clk  (marker_clk)
  );

  always_ff @(posedge apply_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        active_enable[p] <= 1'b0;
        active_capture[p] <= 1'b0;
        active_start[p] <= 9'd0;
        active_length[p] <= 10'd0;
        active_amplitude[p] <= 16'd0;
        active_increment[p] <= 32'd0;
      end
    end else begin
      for (int p = 0; p < 4; p++) begin
        active_enable[p] <= enable_shadow[p];
        active_capture[p] <= capture_shadow[p];
        active_start[p] <= start_shadow[9*p +: 9];
        active_length[p] <= length_shadow[10*p +: 10];
        active_amplitude[p] <= amplitude_shadow[16*p +: 16];
        active_increment[p] <= increment_shadow[32*p +: 32];
      end
    end
  end

  always_ff @(posedge marker_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        position[p] <= 32'd0;
      end
    end else begin
      for (int p = 0; p < 4; p++) begin
        position[p] <= next_position[p];
      end
    end
  end

  // TABLE SELECT AND CAPTURE TAG
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pulse_applied <= 1'b0;
      swap_pending <= 1'b0;
      active_table <= 1'b0;
      tag_running <= 1'b0;
      tag_bank <= 1'b0;
    end else begin
      pulse_applied <= apply;
      swap_pending <= (swap_pending & ~swap_now) | swap_request;
      active_table <= active_table ^ swap_now;
      tag_running <= running_now;
      tag_bank <= bank_now;
    end
  end

  // STAGE 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_address <= 9'd0;
      stage1_fraction <= 16'd0;
      stage1_amplitude <= 16'd0;
      stage1_capture <= 1'b0;
      stage1_bank <= 1'b0;
      stage1_valid <= 1'b0;
    end else begin
      stage1_address <= winner_address;
      stage1_fraction <= winner_fraction;
      stage1_amplitude <= any_live ? winner_amplitude : 16'd0;
      stage1_capture <= any_live & winner_capture & running_now;
      stage1_bank <= bank_now;
      stage1_valid <= sample_valid;
    end
  end

  // The table select is itself a stage 1 register: it changes at the marker
  // edge, together with the first sample that uses the new table.
  assign stage1_select = active_table;

endmodule
