`timescale 1ns / 100fs

module reset_holdoff_tb;

  parameter int TAPS = 13;

  localparam logic [11:0] ADDRESS_GAIN = 12'h007;
  localparam logic [11:0] ADDRESS_CENTRE = 12'h008;
  localparam logic [31:0] GAIN_VALUE = 32'h0000_05a5;
  localparam logic [31:0] CENTRE_VALUE = 32'h0000_01c3;
  localparam logic [31:0] GAIN_REWRITE = 32'h0000_0a5a;
  localparam int RESET_CYCLES = 4;       // minimum length of rst_dsp_n
  localparam int WAIT_LIMIT = 2000;      // clk_cfg cycles for one transfer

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

  drongo_awg #(
    .TAPS(TAPS)
  ) dut (.*);

  // CLOCKS
  // cfg_phase_ps delays the clk_cfg rising edges behind those of clk_dsp at the start. Both
  // periods are whole picoseconds and clk_cfg starts half a picosecond later still, so the
  // edges of the two clocks never coincide and no outcome rests on the event order.
  int dsp_ps = 8333;
  int cfg_ps = 33333;
  int cfg_phase_ps = 1500;

  initial begin
    void'($value$plusargs("dsp_ps=%d", dsp_ps));
    void'($value$plusargs("cfg_ps=%d", cfg_ps));
    void'($value$plusargs("cfg_phase_ps=%d", cfg_phase_ps));
    fork
      forever begin
        #((dsp_ps - dsp_ps / 2) / 1000.0);
        clk_dsp = 1'b1;
        #((dsp_ps / 2) / 1000.0);
        clk_dsp = 1'b0;
      end
      begin
        #((dsp_ps - dsp_ps / 2 + cfg_phase_ps + 0.5) / 1000.0);
        forever begin
          clk_cfg = 1'b1;
          #((cfg_ps / 2) / 1000.0);
          clk_cfg = 1'b0;
          #((cfg_ps - cfg_ps / 2) / 1000.0);
        end
      end
    join
  end

  // PORT MONITOR
  bit reset_seen = 1'b0;
  int started = 0;              // transfers taken by the clk_cfg side in this case
  int acknowledges = 0;
  int executions_before = 0;    // executed by the DSP side before its reset
  int executions_after = 0;

  always @(posedge clk_cfg) begin
    if (dut.u_register_port.start === 1'b1) begin
      started++;
    end
    if (cfg_ack === 1'b1) begin
      acknowledges++;
    end
  end

  always @(posedge clk_dsp) begin
    if (dut.u_register_bank.execute === 1'b1) begin
      if (reset_seen) begin
        executions_after++;
      end else begin
        executions_before++;
      end
    end
  end

  // RESET BOUNDARY
  // When the DSP side enters reset, a transfer in flight whose acknowledge is already in
  // the clk_cfg synchronizer completed before the reset. One whose acknowledge is not
  // there executes after the reset on the reset state, as do all later transfers.
  bit      armed = 1'b0;
  int      boundary;
  bit      taken_in_flight;
  realtime finish_time;
  realtime startup_time;

  always @(negedge dut.rst_dsp_sync_n) begin
    if (armed && !reset_seen) begin
      reset_seen = 1'b1;
      boundary = started;
      taken_in_flight = 1'b0;
      if (dut.u_register_port.request_level === 1'b1) begin
        if (dut.u_register_port.u_acknowledge_sync.metastable === 1'b1 ||
            dut.u_register_port.u_acknowledge_sync.settled === 1'b1) begin
          taken_in_flight = 1'b1;
        end else begin
          boundary = started - 1;
        end
      end
    end
  end

  // The clk_cfg side lowers the request at its finish edge. The DSP side must sample it
  // low at the edge that completes the startup count, or the transfer runs once more, so
  // the time between the two is the margin of the hold-off.
  always @(posedge clk_cfg) begin
    if (armed && taken_in_flight && finish_time < 0 && dut.u_register_port.finish === 1'b1) begin
      finish_time = $realtime;
    end
  end

  realtime previous_dsp_edge;

  always @(posedge clk_dsp) begin
    if (armed && reset_seen && startup_time < 0 && dut.rst_dsp_sync_n === 1'b1 &&
        dut.u_register_bank.ready === 1'b1) begin
      startup_time = previous_dsp_edge;
    end
    previous_dsp_edge = $realtime;
  end

  // MASTER
  // The fastest master: it lowers cfg_req in the cycle after cfg_ack and raises it for the
  // next transfer in the cycle after that. Each call starts just after a clk_cfg edge.
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] rdata);
    int waited = 0;
    cfg_req <= 1'b1;
    cfg_write <= write;
    cfg_addr <= address;
    cfg_wdata <= data;
    do begin
      @(posedge clk_cfg);
      waited++;
      if (waited > WAIT_LIMIT) begin
        $error("no cfg_ack for the transfer to 0x%03h", address);
        $finish;
      end
    end while (cfg_ack !== 1'b1);
    rdata = cfg_rdata;
    cfg_req <= 1'b0;
    @(posedge clk_cfg);
  endtask

  // CASES
  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
  } transfer_t;

  transfer_t   sequence_read [2] = '{'{1'b0, ADDRESS_GAIN, 32'd0}, '{1'b0, ADDRESS_CENTRE, 32'd0}};
  transfer_t   sequence_write [3] = '{'{1'b1, ADDRESS_GAIN, GAIN_REWRITE}, '{1'b0, ADDRESS_GAIN, 32'd0},
                                      '{1'b0, ADDRESS_CENTRE, 32'd0}};
  int          cases = 0;
  int          failures = 0;
  int          taken_cases = 0;
  int          replayed_cases = 0;
  realtime     margin_min = 1.0e9;
  logic [31:0] unused;

  function automatic string register_name(logic [11:0] address);
    return (address == ADDRESS_GAIN) ? "GAIN" : "CENTRE";
  endfunction

  // Writes GAIN and CENTRE, starts the sequence and pulses rst_dsp_n at the given clk_dsp
  // edge after cfg_req rises, then checks each result against the register state that the
  // interface note gives for its side of the reset.
  task automatic run_case(string name, input transfer_t steps [], int offset);
    logic [31:0] results [];
    logic [31:0] gain;
    logic [31:0] centre;
    logic [31:0] expected;
    int          step_count;
    int          acknowledges_before;
    int          previous_failures;

    step_count = steps.size();
    results = new[step_count];
    transfer(1'b1, ADDRESS_GAIN, GAIN_VALUE, unused);
    transfer(1'b1, ADDRESS_CENTRE, CENTRE_VALUE, unused);

    started = 0;
    executions_before = 0;
    executions_after = 0;
    acknowledges_before = acknowledges;
    reset_seen = 1'b0;
    taken_in_flight = 1'b0;
    finish_time = -1.0;
    startup_time = -1.0;
    armed = 1'b1;
    fork
      begin
        for (int i = 0; i < step_count; i++) begin
          transfer(steps[i].write, steps[i].address, steps[i].data, results[i]);
        end
      end
      begin
        repeat (offset + 1) @(posedge clk_dsp);
        rst_dsp_n <= 1'b0;
        repeat (RESET_CYCLES) @(posedge clk_dsp);
        rst_dsp_n <= 1'b1;
        repeat (16) @(posedge clk_dsp);
      end
    join
    @(posedge clk_cfg);
    armed = 1'b0;
    cases++;
    previous_failures = failures;

    if (!reset_seen) begin
      failures++;
      $display("FAIL %s offset %0d: the DSP side never entered reset", name, offset);
      return;
    end
    if (acknowledges - acknowledges_before != step_count) begin
      failures++;
      $display("FAIL %s offset %0d: %0d cfg_ack pulses for %0d transfers", name, offset,
               acknowledges - acknowledges_before, step_count);
    end

    // The sequence runs on a model of the two registers, which reset to 0, with the reset
    // at the boundary.
    gain = GAIN_VALUE;
    centre = CENTRE_VALUE;
    for (int i = 0; i < step_count; i++) begin
      if (i == boundary) begin
        gain = 32'd0;
        centre = 32'd0;
      end
      if (steps[i].write) begin
        if (steps[i].address == ADDRESS_GAIN) begin
          gain = steps[i].data;
        end else begin
          centre = steps[i].data;
        end
        expected = 32'd0;
      end else begin
        expected = (steps[i].address == ADDRESS_GAIN) ? gain : centre;
      end
      if (results[i] !== expected) begin
        failures++;
        $display("FAIL %s offset %0d: %s of %s returned %08h, expected %08h (%s)", name, offset,
                 steps[i].write ? "write" : "read", register_name(steps[i].address), results[i], expected,
                 (i < boundary) ? "completed before the reset" : "executed after the reset");
      end
    end

    // Each transfer after the boundary executes once after the reset, and none before it.
    if (executions_after != step_count - boundary) begin
      failures++;
      $display("FAIL %s offset %0d: %0d executions after the reset, expected %0d", name, offset,
               executions_after, step_count - boundary);
    end

    if (taken_in_flight) begin
      taken_cases++;
      if (startup_time < 0 || finish_time < 0) begin
        failures++;
        $display("FAIL %s offset %0d: finish or startup edge not seen", name, offset);
      end else if (startup_time - finish_time < margin_min) begin
        margin_min = startup_time - finish_time;
      end
    end else if (executions_before > boundary) begin
      replayed_cases++;
    end
    if (failures != previous_failures) begin
      $display("  acknowledge %s at the reset, %0d executions before and %0d after it",
               taken_in_flight ? "in the clk_cfg synchronizer" : "not taken", executions_before, executions_after);
    end
  endtask

  // SEQUENCE
  int span;

  initial begin
    repeat (10) @(posedge clk_cfg);
    rst_dsp_n <= 1'b1;
    rst_cfg_n <= 1'b1;
    repeat (40) @(posedge clk_dsp);
    @(posedge clk_cfg);
    $display("clk_dsp %0d ps, clk_cfg %0d ps, clk_cfg phase %0d ps", dsp_ps, cfg_ps, cfg_phase_ps);

    // The offsets span a read without reset, from cfg_req to cfg_ack, and the next
    // transfer up to its own cfg_ack.
    span = 0;
    fork
      transfer(1'b0, ADDRESS_GAIN, 32'd0, unused);
      begin
        @(posedge clk_dsp);
        while (cfg_req === 1'b1) begin
          span++;
          @(posedge clk_dsp);
        end
      end
    join
    $display("a read holds cfg_req for %0d clk_dsp cycles", span);

    for (int offset = 0; offset <= 2 * span + 8; offset++) begin
      run_case("read", sequence_read, offset);
    end
    for (int offset = 0; offset <= 2 * span + 8; offset++) begin
      run_case("write", sequence_write, offset);
    end

    $display("%0d cases, %0d with the acknowledge in the clk_cfg synchronizer at the reset, %0d replayed",
             cases, taken_cases, replayed_cases);
    if (margin_min < 1.0e9) begin
      $display("FIGURE holdoff_margin_ps %0d", int'(margin_min * 1000.0));
    end
    if (taken_cases == 0 || replayed_cases == 0) begin
      $error("the offsets reached no reset with the acknowledge in the synchronizer, or none with a replay");
    end else if (failures > 0) begin
      $error("%0d failures in %0d cases", failures, cases);
    end else begin
      $display("RESET HOLDOFF PASS");
    end
    $finish;
  end

  initial begin
    #5000000;
    $error("watchdog: the run did not finish");
    $finish;
  end

endmodule
