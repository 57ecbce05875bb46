`timescale 1ns / 1ps

module latency_tb;

  parameter int TAPS = 12;
  localparam int LIMIT = 14;
  localparam int TURN = 1024;

  logic        clk_dsp = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        rst_dsp_n = 1'b0;
  logic        rst_cfg_n = 1'b0;
  logic [13:0] adc_data = 14'd100;
  logic        adc_valid = 1'b1;
  logic [15:0] dac_data;
  logic        dac_valid;
  logic [31:0] tmr_freq = 32'(64'h1_0000_0000 / TURN);
  logic        tmr_marker = 1'b0;
  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [11:0] cfg_addr = 12'd0;
  logic [31:0] cfg_wdata = 32'd0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = 8'd0;
  logic [7:0]  scan_out;

  drongo_awg #(
    .TAPS(TAPS)
  ) dut (
    .clk_dsp   (clk_dsp),
    .clk_cfg   (clk_cfg),
    .rst_dsp_n (rst_dsp_n),
    .rst_cfg_n (rst_cfg_n),
    .adc_data  (adc_data),
    .adc_valid (adc_valid),
    .dac_data  (dac_data),
    .dac_valid (dac_valid),
    .tmr_freq  (tmr_freq),
    .tmr_marker(tmr_marker),
    .cfg_req   (cfg_req),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #4.1665 clk_dsp = ~clk_dsp;
  initial begin
    #2.9;
    forever #16.6665 clk_cfg = ~clk_cfg;
  end

  int cycle = 0;
  always @(posedge clk_dsp) begin
    cycle <= cycle + 1;
    tmr_marker <= (cycle % TURN) == TURN - 1;
  end

  // PROBE
  // One ADC sample of the interval is unknown, so one or two capture words are. The first
  // update read that returns an unknown word, and the first table write with an unknown
  // bit after it, are the read and the write that depends on it. Both are taken at the
  // macro pins, at the clock edge that samples them. No port access runs during a pass,
  // so every table write then comes from the corrector.
  int read_edge = -1;
  int write_edge = -1;
  int read_bin = -1;
  int write_entry = -1;
  int early_writes = 0;
  int table_writes = 0;
  bit read_pending [2] = '{1'b0, 1'b0};
  int pending_bin [2];

  always @(negedge clk_dsp) begin
    if (read_edge < 0 && read_pending[0] && $isunknown(dut.u_capture.u_capture_bank0.u_macro.A_DOUT)) begin
      read_edge = cycle;
      read_bin = pending_bin[0];
    end
    if (read_edge < 0 && read_pending[1] && $isunknown(dut.u_capture.u_capture_bank1.u_macro.A_DOUT)) begin
      read_edge = cycle;
      read_bin = pending_bin[1];
    end
    read_pending[0] = dut.u_capture.update_read[0] && dut.u_capture.u_capture_bank0.u_macro.A_MEN;
    read_pending[1] = dut.u_capture.update_read[1] && dut.u_capture.u_capture_bank1.u_macro.A_MEN;
    pending_bin[0] = dut.u_capture.u_capture_bank0.u_macro.A_ADDR;
    pending_bin[1] = dut.u_capture.u_capture_bank1.u_macro.A_ADDR;

    table_write(dut.u_playback.u_playback_table0.u_macro.A_MEN && dut.u_playback.u_playback_table0.u_macro.A_WEN,
                dut.u_playback.u_playback_table0.u_macro.A_ADDR, dut.u_playback.u_playback_table0.u_macro.A_DIN);
    table_write(dut.u_playback.u_playback_table1.u_macro.A_MEN && dut.u_playback.u_playback_table1.u_macro.A_WEN,
                dut.u_playback.u_playback_table1.u_macro.A_ADDR, dut.u_playback.u_playback_table1.u_macro.A_DIN);
  end

  function automatic void table_write(logic write, logic [8:0] address, logic [31:0] data);
    if (write !== 1'b1) begin
      return;
    end
    table_writes++;
    if ($isunknown(data)) begin
      if (read_edge < 0) begin
        early_writes++;
      end else if (write_edge < 0) begin
        write_edge = cycle + 1;
        write_entry = address;
      end
    end
  endfunction

  `include "register_port.svh"

  task automatic wait_pass_end();
    logic [31:0] status;
    do begin
      port_read(12'h003, status);
    end while (status[2] !== 1'b0);
  endtask

  // SEQUENCE
  initial begin
    repeat (10) @(posedge clk_cfg);
    rst_dsp_n <= 1'b1;
    rst_cfg_n <= 1'b1;
    repeat (600) @(posedge clk_dsp);

    // memories, filter and capture settings
    for (int i = 0; i < 512; i++) begin
      port_write(12'h600 + 12'(i), 32'((i * 37) % 2000 - 1000));
      port_write(12'h400 + 12'(i), 32'd0);
    end
    for (int j = 0; j < TAPS; j++) begin
      port_write(12'h040 + 12'(j), 32'h0000_0200);
    end
    port_write(12'h007, 32'h0000_0800);
    port_write(12'h008, 32'd0);
    port_write(12'h005, 32'd0);
    port_write(12'h006, 32'd4);
    port_write(12'h002, 32'h0000_0006);

    // one pulse over the whole table, captured
    port_write(12'h010, 32'd0);
    port_write(12'h011, 32'd0);
    port_write(12'h012, 32'h0200_0000);
    port_write(12'h013, 32'h0000_4000);
    port_write(12'h014, 32'h0000_0003);
    port_write(12'h002, 32'h0000_0001);

    // publish, then one interval and its update
    port_write(12'h002, 32'h0000_0010);
    wait_pass_end();
    if (table_writes != 512 || early_writes != 0) begin
      $error("the publish wrote %0d entries, %0d unknown", table_writes, early_writes);
    end
    port_write(12'h001, 32'h0000_0001);
    wait (dut.u_corrector.interval_running === 1'b1);
    repeat (400) @(posedge clk_dsp);
    adc_data <= 'x;
    repeat (2) @(posedge clk_dsp);
    adc_data <= 14'd100;
    wait (write_edge >= 0);
    wait_pass_end();

    if (early_writes != 0) begin
      $error("%0d unknown table writes came before the marked read", early_writes);
    end else begin
      $display("marked read of bin %0d at edge %0d, first dependent write of entry %0d at edge %0d",
               read_bin, read_edge, write_entry, write_edge);
      $display("FIGURE capture_to_table_cycles %0d", write_edge - read_edge);
      if (write_edge - read_edge > LIMIT) begin
        $error("capture read to table write takes %0d cycles, over the limit of %0d", write_edge - read_edge, LIMIT);
      end else begin
        $display("LATENCY PASS");
      end
    end
    $finish;
  end

  initial begin
    #2000000;
    $error("watchdog: read edge %0d, write edge %0d", read_edge, write_edge);
    $finish;
  end

endmodule
