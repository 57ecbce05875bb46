`timescale 1ns / 1ps

module reset_state_tb;

  parameter int TAPS = 0;

  logic        clk_dsp = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        rst_dsp_n = 1'b0;
  logic        rst_cfg_n = 1'b0;
  logic [13:0] adc_data = 14'd0;
  logic        adc_valid = 1'b1;
  logic [15:0] dac_data;
  logic        dac_valid;
  logic [31:0] tmr_freq = 32'h0040_0000;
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

  // A netlist has its filter length built in, so only the RTL gets the parameter.
  if (TAPS > 0) begin : rtl
    drongo_awg #(
      .TAPS(TAPS)
    ) dut (.*);
  end else begin : netlist
    drongo_awg dut (.*);
  end

  // CLOCKS
  // clk_cfg starts a third of a clk_dsp period late, so that no edges coincide.
  always #4.1665 clk_dsp = ~clk_dsp;
  initial begin
    #2.9;
    forever #16.6665 clk_cfg = ~clk_cfg;
  end

  // MARKERS
  int dsp_cycle = 0;
  always @(posedge clk_dsp) begin
    dsp_cycle <= dsp_cycle + 1;
    tmr_marker <= (dsp_cycle % 600) == 599;
  end

  // CHECKS
  // A domain's outputs are judged from the third edge that samples its reset pin low, where
  // the interface note has the domain enter reset, to the end of the run.
  int  dsp_low_edges = 0;
  int  cfg_low_edges = 0;
  bit  dsp_judged = 1'b0;
  bit  cfg_judged = 1'b0;
  int  dsp_checks = 0;
  int  cfg_checks = 0;
  int  unknowns = 0;

  always @(posedge clk_dsp) begin
    dsp_low_edges <= rst_dsp_n ? 0 : dsp_low_edges + 1;
    if (!rst_dsp_n && dsp_low_edges >= 2) begin
      dsp_judged <= 1'b1;
    end
  end

  always @(posedge clk_cfg) begin
    cfg_low_edges <= rst_cfg_n ? 0 : cfg_low_edges + 1;
    if (!rst_cfg_n && cfg_low_edges >= 2) begin
      cfg_judged <= 1'b1;
    end
  end

  always @(negedge clk_dsp) begin
    if (dsp_judged) begin
      dsp_checks++;
      if ($isunknown(dac_valid) || $isunknown(dac_data)) begin
        unknowns++;
        $error("unknown DSP output at %0t: dac_valid %b dac_data %h", $time, dac_valid, dac_data);
      end
    end
  end

  always @(negedge clk_cfg) begin
    if (cfg_judged) begin
      cfg_checks++;
      if ($isunknown(cfg_ack) || $isunknown(cfg_rdata)) begin
        unknowns++;
        $error("unknown register port output at %0t: cfg_ack %b cfg_rdata %h", $time, cfg_ack, cfg_rdata);
      end
    end
  end

  `include "register_port.svh"

  logic [31:0] word;

  // STATUS[10] is a sticky flag of release 2.1, clear after rst_dsp_n, and reads 0 before it.
  task automatic status_read();
    port_read(12'h003, word);
    if (word[10] !== 1'b0) begin
      unknowns++;
      $error("STATUS[10] reads %b after rst_dsp_n", word[10]);
    end
  endtask

  // SEQUENCE
  // Both resets from an unknown start, then each alone at its minimum length, with a read
  // after each.

  initial begin
    repeat (10) @(posedge clk_cfg);
    rst_dsp_n <= 1'b1;
    rst_cfg_n <= 1'b1;
    repeat (700) @(posedge clk_dsp);
    port_read(12'h000, word);
    status_read();

    @(posedge clk_dsp);
    rst_dsp_n <= 1'b0;
    repeat (4) @(posedge clk_dsp);
    rst_dsp_n <= 1'b1;
    repeat (700) @(posedge clk_dsp);
    status_read();

    @(posedge clk_cfg);
    rst_cfg_n <= 1'b0;
    repeat (4) @(posedge clk_cfg);
    rst_cfg_n <= 1'b1;
    repeat (20) @(posedge clk_cfg);
    port_read(12'h000, word);
    repeat (100) @(posedge clk_dsp);

    if (!dsp_judged || !cfg_judged || dsp_checks < 1000 || cfg_checks < 100) begin
      $error("too few checks: %0d on clk_dsp, %0d on clk_cfg", dsp_checks, cfg_checks);
    end else if (unknowns == 0) begin
      $display("no unknown output after reset: %0d clk_dsp and %0d clk_cfg checks", dsp_checks, cfg_checks);
      $display("RESET STATE PASS");
    end
    $finish;
  end

  initial begin
    #200000;
    $error("watchdog: the run did not finish");
    $finish;
  end

endmodule
