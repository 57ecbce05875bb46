// Barrier-bucket waveform synthesizer with capture and waveform correction.
module drongo_awg #(
  parameter int TAPS = 13
) (
  input  logic        clk_dsp,
  input  logic        clk_cfg,
  input  logic        rst_dsp_n,
  input  logic        rst_cfg_n,
  input  logic [13:0] adc_data,
  input  logic        adc_valid,
  output logic [15:0] dac_data,
  output logic        dac_valid,
  input  logic [31:0] tmr_freq,
  input  logic        tmr_marker,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic        scan_en,        // clock gates; scan flops once the chains are stitched
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        test_mode,
  output logic [7:0]  scan_out
);

  logic               rst_dsp_sync_n;
  logic               rst_cfg_sync_n;

  logic               request;
  logic               held_write;
  logic [11:0]        held_address;
  logic [31:0]        held_wdata;
  logic               acknowledge;
  logic [31:0]        read_data;

  logic               marker;
  logic [31:0]        frequency;
  logic [31:0]        phase;
  logic               sample_valid;

  logic [127:0]       position_shadow;
  logic [127:0]       increment_shadow;
  logic [35:0]        start_shadow;
  logic [39:0]        length_shadow;
  logic [63:0]        amplitude_shadow;
  logic [3:0]         enable_shadow;
  logic [3:0]         capture_shadow;
  logic [3:0]         position_written;
  logic               pulse_pending;
  logic               pulse_applied;
  logic [TAPS*14-1:0] tap_shadow;
  logic [11:0]        gain_shadow;
  logic [8:0]         centre_shadow;
  logic               filter_pending;
  logic               filter_applied;
  logic [3:0]         interval_log2_shadow;
  logic [4:0]         loop_delay_shadow;
  logic               capture_pending;
  logic               capture_applied;
  logic               loop_enable;
  logic               publish_request;
  logic               bank_swap_request;
  logic               corrector_swap_request;
  logic               swap_request;
  logic               swap_pending;
  logic               active_table;

  logic [8:0]         stage1_address;
  logic [15:0]        stage1_fraction;
  logic [15:0]        stage1_amplitude;
  logic               stage1_select;
  logic               stage1_capture;
  logic               stage1_bank;
  logic               stage1_valid;

  logic [8:0]         tag_bin;
  logic               tag_capture;
  logic               tag_bank;

  logic               interval_next_running;
  logic               interval_next_bank;
  logic [4:0]         loop_delay;
  logic               read_enable;
  logic               read_bank;
  logic [8:0]         read_address;
  logic               read_clear;
  logic [31:0]        read_word;
  logic               clear_start;
  logic [1:0]         clear_mask;
  logic               clear_busy;
  logic               adc_gap_event;
  logic               table_write_enable;
  logic [8:0]         table_write_address;
  logic [31:0]        table_write_data;
  logic               engine_busy;
  logic               overrun_event;
  logic               drive_clip_event;
  logic [15:0]        update_cycles;
  logic               interval_running;

  logic               port_strobe;
  logic [1:0]         port_select;
  logic               port_write;
  logic [8:0]         port_address;
  logic [31:0]        port_wdata;
  logic [31:0]        table_port_rdata;
  logic [31:0]        drive_port_rdata;
  logic [31:0]        target_port_rdata;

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
    .acknowledge (acknowledge),
    .read_data   (read_data)
  );

  register_bank #(
    .TAPS(TAPS)
  ) u_register_bank (
    .clk                 (clk_dsp),
    .rst_n               (rst_dsp_sync_n),
    .scan_en               (scan_en),
    .request             (request),
    .held_write          (held_write),
    .held_address        (held_address),
    .held_wdata          (held_wdata),
    .acknowledge         (acknowledge),
    .read_data           (read_data),
    .position_shadow     (position_shadow),
    .increment_shadow    (increment_shadow),
    .start_shadow        (start_shadow),
    .length_shadow       (length_shadow),
    .amplitude_shadow    (amplitude_shadow),
    .enable_shadow       (enable_shadow),
    .capture_shadow      (capture_shadow),
    .position_written    (position_written),
    .pulse_pending       (pulse_pending),
    .pulse_applied       (pulse_applied),
    .tap_shadow          (tap_shadow),
    .gain_shadow         (gain_shadow),
    .centre_shadow       (centre_shadow),
    .filter_pending      (filter_pending),
    .filter_applied      (filter_applied),
    .interval_log2_shadow(interval_log2_shadow),
    .loop_delay_shadow   (loop_delay_shadow),
    .capture_pending     (capture_pending),
    .capture_applied     (capture_applied),
    .loop_enable         (loop_enable),
    .publish_request     (publish_request),
    .swap_request        (bank_swap_request),
    .engine_busy         (engine_busy),
    .clear_busy          (clear_busy),
    .adc_gap_event       (adc_gap_event),
    .overrun_event       (overrun_event),
    .drive_clip_event    (drive_clip_event),
    .update_cycles       (update_cycles),
    .interval_running    (interval_running),
    .swap_pending        (swap_pending),
    .active_table        (active_table),
    .port_strobe         (port_strobe),
    .port_select         (port_select),
    .port_write          (port_write),
    .port_address        (port_address),
    .port_wdata          (port_wdata),
    .table_port_rdata    (table_port_rdata),
    .drive_port_rdata    (drive_port_rdata),
    .target_port_rdata   (target_port_rdata)
  );

  // PLAYBACK
  phase_accumulator u_phase (
    .clk         (clk_dsp),
    .rst_n       (rst_dsp_sync_n),
    .tmr_marker  (tmr_marker),
    .tmr_freq    (tmr_freq),
    .marker      (marker),
    .frequency   (frequency),
    .phase       (phase),
    .sample_valid(sample_valid)
  );

  assign swap_request = bank_swap_request | corrector_swap_request;

  stacking_scheduler u_scheduler (
    .clk                  (clk_dsp),
    .rst_n                (rst_dsp_sync_n),
    .scan_en                (scan_en),
    .marker               (marker),
    .frequency            (frequency),
    .phase                (phase),
    .sample_valid         (sample_valid),
    .position_shadow      (position_shadow),
    .increment_shadow     (increment_shadow),
    .start_shadow         (start_shadow),
    .length_shadow        (length_shadow),
    .amplitude_shadow     (amplitude_shadow),
    .enable_shadow        (enable_shadow),
    .capture_shadow       (capture_shadow),
    .position_written     (position_written),
    .pulse_pending        (pulse_pending),
    .pulse_applied        (pulse_applied),
    .swap_request         (swap_request),
    .engine_busy          (engine_busy),
    .swap_pending         (swap_pending),
    .active_table         (active_table),
    .interval_next_running(interval_next_running),
    .interval_next_bank   (interval_next_bank),
    .stage1_address       (stage1_address),
    .stage1_fraction      (stage1_fraction),
    .stage1_amplitude     (stage1_amplitude),
    .stage1_select        (stage1_select),
    .stage1_capture       (stage1_capture),
    .stage1_bank          (stage1_bank),
    .stage1_valid         (stage1_valid)
  );

  playback u_playback (
    .clk                (clk_dsp),
    .rst_n              (rst_dsp_sync_n),
    .stage1_address     (stage1_address),
    .stage1_fraction    (stage1_fraction),
    .stage1_amplitude   (stage1_amplitude),
    .stage1_select      (stage1_select),
    .stage1_capture     (stage1_capture),
    .stage1_bank        (stage1_bank),
    .stage1_valid       (stage1_valid),
    .table_write_enable (table_write_enable),
    .table_write_address(table_write_address),
    .table_write_data   (table_write_data),
    .port_strobe        (port_strobe),
    .port_select        (port_select),
    .port_write         (port_write),
    .port_address       (port_address),
    .port_wdata         (port_wdata),
    .table_port_rdata   (table_port_rdata),
    .dac_data           (dac_data),
    .dac_valid          (dac_valid),
    .tag_bin            (tag_bin),
    .tag_capture        (tag_capture),
    .tag_bank           (tag_bank)
  );

  // CAPTURE AND CORRECTION
  capture u_capture (
    .clk          (clk_dsp),
    .rst_n        (rst_dsp_sync_n),
    .adc_data     (adc_data),
    .adc_valid    (adc_valid),
    .tag_bin      (tag_bin),
    .tag_capture  (tag_capture),
    .tag_bank     (tag_bank),
    .loop_delay   (loop_delay),
    .read_enable  (read_enable),
    .read_bank    (read_bank),
    .read_address (read_address),
    .read_clear   (read_clear),
    .read_word    (read_word),
    .clear_start  (clear_start),
    .clear_mask   (clear_mask),
    .clear_busy   (clear_busy),
    .adc_gap_event(adc_gap_event)
  );

  corrector #(
    .TAPS(TAPS)
  ) u_corrector (
    .clk                  (clk_dsp),
    .rst_n                (rst_dsp_sync_n),
    .scan_en                (scan_en),
    .marker               (marker),
    .loop_enable          (loop_enable),
    .interval_log2_shadow (interval_log2_shadow),
    .loop_delay_shadow    (loop_delay_shadow),
    .capture_pending      (capture_pending),
    .capture_applied      (capture_applied),
    .tap_shadow           (tap_shadow),
    .gain_shadow          (gain_shadow),
    .centre_shadow        (centre_shadow),
    .filter_pending       (filter_pending),
    .filter_applied       (filter_applied),
    .publish_request      (publish_request),
    .interval_next_running(interval_next_running),
    .interval_next_bank   (interval_next_bank),
    .loop_delay           (loop_delay),
    .read_enable          (read_enable),
    .read_bank            (read_bank),
    .read_address         (read_address),
    .read_clear           (read_clear),
    .read_word            (read_word),
    .clear_start          (clear_start),
    .clear_mask           (clear_mask),
    .clear_busy           (clear_busy),
    .table_write_enable   (table_write_enable),
    .table_write_address  (table_write_address),
    .table_write_data     (table_write_data),
    .swap_request         (corrector_swap_request),
    .engine_busy          (engine_busy),
    .overrun_event        (overrun_event),
    .drive_clip_event     (drive_clip_event),
    .update_cycles        (update_cycles),
    .interval_running     (interval_running),
    .port_strobe          (port_strobe),
    .port_select          (port_select),
    .port_write           (port_write),
    .port_address         (port_address),
    .port_wdata           (port_wdata),
    .drive_port_rdata     (drive_port_rdata),
    .target_port_rdata    (target_port_rdata)
  );

  // SCAN
  // The chains are stitched after placement; the RTL holds only the ports.
  assign scan_out = 8'd0;

endmodule
