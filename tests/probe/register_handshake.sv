`timescale 1ns / 100fs

// Register interface alone, with the handshake levels delayed between the clocks.
module register_handshake #(
  parameter int TAPS = 13
) (
  input  logic        clk_dsp,
  input  logic        clk_cfg,
  input  logic        rst_dsp_n,
  input  logic        rst_cfg_n,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic        scan_en,
  input  logic        test_mode,
  input  int          clear_delay_ps,    // acknowledge to the clk_cfg synchronizer
  input  int          request_delay_ps   // request to the clk_dsp synchronizer
);

  logic        rst_dsp_sync_n;
  logic        rst_cfg_sync_n;
  logic        request;
  logic        request_late;
  logic        held_write;
  logic [11:0] held_address;
  logic [31:0] held_wdata;
  logic        acknowledge;
  logic        acknowledge_late;
  logic [31:0] read_data;

  // DELAYS
  // Transport delays, so that every change arrives. The rise of the acknowledge is delayed
  // by d_clear as well, which only moves the clk_cfg edge that first takes it. Each change
  // is stored by a process of its own with a blocking assignment, since the simulator
  // mishandles nonblocking stores in level-triggered blocks beside the cell primitives.
  always @(acknowledge) begin
    fork
      begin
        automatic logic value = acknowledge;
        #(clear_delay_ps / 1000.0);
        acknowledge_late = value;
      end
    join_none
  end

  always @(request) begin
    fork
      begin
        automatic logic value = request;
        #(request_delay_ps / 1000.0);
        request_late = value;
      end
    join_none
  end

  // RESETS
  reset_synchronizer u_reset_dsp (
    .clk        (clk_dsp),
    .reset_pin_n(rst_dsp_n),
    .test_mode  (test_mode),
    .reset_n    (rst_dsp_sync_n)
  );

  reset_synchronizer u_reset_cfg (
    .clk        (clk_cfg),
    .reset_pin_n(rst_cfg_n),
    .test_mode  (test_mode),
    .reset_n    (rst_cfg_sync_n)
  );

  // REGISTER INTERFACE
  register_port u_register_port (
    .clk         (clk_cfg),
    .rst_n       (rst_cfg_sync_n),
    .cfg_req     (cfg_req),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .request     (request),
    .held_write  (held_write),
    .held_address(held_address),
    .held_wdata  (held_wdata),
    .acknowledge (acknowledge_late),
    .read_data   (read_data)
  );

  // The DSP units behind the bank are idle: no pass, no bank clear, no events.
  register_bank #(
    .TAPS(TAPS)
  ) u_register_bank (
    .clk                 (clk_dsp),
    .rst_n               (rst_dsp_sync_n),
    .scan_en             (scan_en),
    .request             (request_late),
    .held_write          (held_write),
    .held_address        (held_address),
    .held_wdata          (held_wdata),
    .acknowledge         (acknowledge),
    .read_data           (read_data),
    .position_shadow     (),
    .increment_shadow    (),
    .start_shadow        (),
    .length_shadow       (),
    .amplitude_shadow    (),
    .enable_shadow       (),
    .capture_shadow      (),
    .position_written    (),
    .pulse_pending       (),
    .pulse_applied       (1'b0),
    .tap_shadow          (),
    .gain_shadow         (),
    .centre_shadow       (),
    .filter_pending      (),
    .filter_applied      (1'b0),
    .interval_log2_shadow(),
    .loop_delay_shadow   (),
    .capture_pending     (),
    .capture_applied     (1'b0),
    .loop_enable         (),
    .publish_request     (),
    .swap_request        (),
    .engine_busy         (1'b0),
    .clear_busy          (1'b0),
    .adc_gap_event       (1'b0),
    .overrun_event       (1'b0),
    .drive_clip_event    (1'b0),
    .update_cycles       (16'd0),
    .interval_running    (1'b0),
    .swap_pending        (1'b0),
    .active_table        (1'b0),
    .port_strobe         (),
    .port_select         (),
    .port_write          (),
    .port_address        (),
    .port_wdata          (),
    .table_port_rdata    (32'd0),
    .drive_port_rdata    (32'd0),
    .target_port_rdata   (32'd0)
  );

endmodule
