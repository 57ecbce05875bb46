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
  localparam int EDGE_GAP_PS = 5;        // adverse reset: after the edge it misses, before the one it ends at
  localparam real CAPTURE_LEAD_PS = 0.5; // worst phase: clk_cfg edge ahead of the cleared acknowledge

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

  // DELAY MODEL
  // With +d_ps the slice of the register interface stands in for the design, with d_request
  // on the request and the rest of d on the acknowledge.
  int delay_ps = 0;
  int clear_delay_ps = 0;
  int request_delay_ps = 0;
  bit modelled = 1'b0;

`ifdef HOLDOFF_DELAYS
  localparam bit SLICE = 1'b1;

  register_handshake #(
    .TAPS(TAPS)
  ) dut (.*);
`else
  localparam bit SLICE = 1'b0;

  drongo_awg #(
    .TAPS(TAPS)
  ) dut (.*);
`endif

  // CLOCKS
  // cfg_phase_ps delays the clk_cfg rising edges behind those of clk_dsp at the start. Both
  // periods are whole picoseconds and clk_cfg starts half a picosecond later still, so the
  // edges of the two clocks never coincide and no outcome rests on the event order. A case
  // may move the next clk_cfg rising edge later, which stretches one low phase.
  int      dsp_ps = 8333;
  int      cfg_ps = 33333;
  int      cfg_phase_ps = 1500;
  realtime dsp_period;
  realtime cfg_next_rise;
  realtime cfg_rise_time = 0.0;

  initial begin
    void'($value$plusargs("dsp_ps=%d", dsp_ps));
    void'($value$plusargs("cfg_ps=%d", cfg_ps));
    void'($value$plusargs("cfg_phase_ps=%d", cfg_phase_ps));
    if ($value$plusargs("d_ps=%d", delay_ps)) begin
      modelled = 1'b1;
      request_delay_ps = 710;
      void'($value$plusargs("d_request_ps=%d", request_delay_ps));
      clear_delay_ps = delay_ps - request_delay_ps;
    end
    dsp_period = dsp_ps / 1000.0;
    cfg_next_rise = (dsp_ps - dsp_ps / 2 + cfg_phase_ps + 0.5) / 1000.0;
    fork
      forever begin
        #((dsp_ps - dsp_ps / 2) / 1000.0);
        clk_dsp = 1'b1;
        #((dsp_ps / 2) / 1000.0);
        clk_dsp = 1'b0;
      end
      forever begin
        while (cfg_next_rise - $realtime > 1.0e-5) begin
          #(cfg_next_rise - $realtime);
        end
        cfg_rise_time = $realtime;
        cfg_next_rise = $realtime + cfg_ps / 1000.0;
        clk_cfg = 1'b1;
        #((cfg_ps / 2) / 1000.0);
        clk_cfg = 1'b0;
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
  // When the DSP side enters reset, a transfer in flight whose acknowledge the clk_cfg
  // synchronizer takes before the clear reaches it completed before the reset. One whose
  // acknowledge is not taken executes after the reset on the reset state, as do all later
  // transfers.
  bit      armed = 1'b0;
  int      boundary;
  bit      taken_in_flight;
  realtime reset_time;
  realtime capture_lead;         // last clk_cfg edge before the clear reached the synchronizer
  realtime finish_time;
  realtime startup_time;

  always @(negedge dut.rst_dsp_sync_n) begin
    bit in_flight;
    if (armed && !reset_seen) begin
      reset_seen = 1'b1;
      reset_time = $realtime;
      boundary = started;
      taken_in_flight = 1'b0;
      in_flight = dut.u_register_port.request_level === 1'b1;
      if (clear_delay_ps > 0) begin
        #(clear_delay_ps / 1000.0);
      end
      capture_lead = $realtime - cfg_rise_time;
      if (in_flight) begin
        if (dut.u_register_port.request_level === 1'b0 ||
            dut.u_register_port.u_acknowledge_sync.metastable === 1'b1 ||
            dut.u_register_port.u_acknowledge_sync.settled === 1'b1) begin
          taken_in_flight = 1'b1;
        end else begin
          boundary--;
        end
      end
    end
  end

  // The clk_cfg side lowers the request at its finish edge. The DSP side must sample it
  // low at the edge that completes the startup count, or the transfer runs once more, so
  // the time between the two, less d_request, is the margin of the hold-off.
  always @(posedge clk_cfg) begin
    if (armed && reset_seen && finish_time < 0 && dut.u_register_port.finish === 1'b1) begin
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
  int          worst_cases = 0;
  realtime     margin_min = 1.0e9;
  logic [31:0] unused;

  function automatic string register_name(logic [11:0] address);
    return (address == ADDRESS_GAIN) ? "GAIN" : "CENTRE";
  endfunction

  // Pulses rst_dsp_n from just after a clk_dsp edge. Without the delay model the pin is
  // low for the minimum 4 cycles. With it the pin falls 5 ps after the edge, which misses
  // it, and rises 5 ps before the fourth edge after it, so only three edges sample it low.
  // This is the zero-delay image of a minimum reset whose assertion sample resolves late
  // and whose release sample resolves early.
  task automatic pulse_reset();
    if (modelled) begin
      #(EDGE_GAP_PS / 1000.0);
      rst_dsp_n = 1'b0;
      #(RESET_CYCLES * dsp_period - 2 * EDGE_GAP_PS / 1000.0);
      rst_dsp_n = 1'b1;
    end else begin
      rst_dsp_n <= 1'b0;
      repeat (RESET_CYCLES) @(posedge clk_dsp);
      rst_dsp_n <= 1'b1;
    end
  endtask

  // Worst phase. The first transfer of the case raises busy at one clk_dsp edge and executes
  // at the next. The reset then clears its acknowledge `cycles` later, at A2, and the
  // pending clk_cfg edge is moved to CAPTURE_LEAD_PS before A2 + d_clear, so that it is the
  // first and last edge to take the old acknowledge. The clock allows a smallest `cycles`,
  // and `later` adds to it.
  task automatic place_worst_reset(int later, output realtime capture_time, output int cycles);
    realtime execute_time;
    realtime lead;

    do begin
      @(posedge clk_dsp);
    end while (dut.u_register_bank.transfer_start !== 1'b1);
    execute_time = $realtime + dsp_period;
    lead = (clear_delay_ps - CAPTURE_LEAD_PS) / 1000.0;
    cycles = 1;
    while (execute_time + cycles * dsp_period + lead < cfg_next_rise) begin
      cycles++;
    end
    cycles += later;
    capture_time = execute_time + cycles * dsp_period + lead;
    cfg_next_rise = capture_time;

    // The pin falls after the edge two before A2.
    #((cycles - 1) * dsp_period);
    pulse_reset();
  endtask

  // Writes GAIN and CENTRE, starts the sequence and pulses rst_dsp_n at the given clk_dsp
  // edge after cfg_req rises, or at the worst phase, then checks each result against the
  // register state that the interface note gives for its side of the reset.
  task automatic run_case(string name, input transfer_t steps [], int offset, bit worst = 1'b0, int later = 0);
    logic [31:0] results [];
    logic [31:0] gain;
    logic [31:0] centre;
    logic [31:0] expected;
    int          step_count;
    int          acknowledges_before;
    int          previous_failures;
    realtime     capture_time;
    int          cycles;
    string       place;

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
        if (worst) begin
          place_worst_reset(later, capture_time, cycles);
        end else begin
          repeat (offset + 1) @(posedge clk_dsp);
          pulse_reset();
        end
        repeat (16) @(posedge clk_dsp);
      end
    join
    @(posedge clk_cfg);
    armed = 1'b0;
    cases++;
    previous_failures = failures;
    place = worst ? $sformatf("worst phase, acknowledge cleared %0d cycles after the execution", cycles) :
                    $sformatf("offset %0d", offset);

    if (!reset_seen) begin
      failures++;
      $display("FAIL %s %s: the DSP side never entered reset", name, place);
      return;
    end
    if (acknowledges - acknowledges_before != step_count) begin
      failures++;
      $display("FAIL %s %s: %0d cfg_ack pulses for %0d transfers", name, place,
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
        $display("FAIL %s %s: %s of %s returned %08h, expected %08h (%s)", name, place,
                 steps[i].write ? "write" : "read", register_name(steps[i].address), results[i], expected,
                 (i < boundary) ? "completed before the reset" : "executed after the reset");
      end
    end

    // Each transfer after the boundary executes once after the reset, and none before it.
    if (executions_after != step_count - boundary) begin
      failures++;
      $display("FAIL %s %s: %0d executions after the reset, expected %0d", name, place,
               executions_after, step_count - boundary);
    end

    if (taken_in_flight) begin
      taken_cases++;
      if (startup_time < 0 || finish_time < 0) begin
        failures++;
        $display("FAIL %s %s: finish or startup edge not seen", name, place);
      end else if (startup_time - finish_time - request_delay_ps / 1000.0 < margin_min) begin
        margin_min = startup_time - finish_time - request_delay_ps / 1000.0;
      end
    end else if (executions_before > boundary) begin
      replayed_cases++;
    end

    // The adverse reset leaves 11 clk_dsp cycles from A2 to U10.
    if (modelled && startup_time >= 0 && (startup_time - reset_time - 11 * dsp_period > 1.0e-5 ||
                                          startup_time - reset_time - 11 * dsp_period < -1.0e-5)) begin
      failures++;
      $display("FAIL %s %s: the hold-off ended %.1f ps after the DSP side entered reset, expected 11 cycles",
               name, place, (startup_time - reset_time) * 1000.0);
    end
    if (worst) begin
      if (taken_in_flight && capture_lead * 1000.0 - CAPTURE_LEAD_PS < 0.01 &&
          capture_lead * 1000.0 - CAPTURE_LEAD_PS > -0.01) begin
        worst_cases++;
        $display("%s %s: acknowledge taken %.1f ps before its clear arrived, margin %.1f ps", name, place,
                 capture_lead * 1000.0, (startup_time - finish_time) * 1000.0 - request_delay_ps);
      end else begin
        failures++;
        $display("FAIL %s %s: the clk_cfg edge %.1f ps before the clear did not take the acknowledge", name,
                 place, capture_lead * 1000.0);
      end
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
    if (modelled != SLICE) begin
      $error("+d_ps and the register_handshake slice go together");
      $finish;
    end
    if (modelled) begin
      $display("d %0d ps: d_clear %0d ps, d_request %0d ps; rst_dsp_n low for 4 cycles less %0d ps", delay_ps,
               clear_delay_ps, request_delay_ps, 2 * EDGE_GAP_PS);
    end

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
    if (modelled) begin
      for (int later = 0; later < 2; later++) begin
        run_case("read", sequence_read, 0, 1'b1, later);
        run_case("write", sequence_write, 0, 1'b1, later);
      end
    end

    $display("%0d cases, %0d with the acknowledge in the clk_cfg synchronizer at the reset, %0d replayed",
             cases, taken_cases, replayed_cases);
    if (modelled) begin
      $display("%0d cases at the worst phase", worst_cases);
    end
    if (margin_min < 1.0e9) begin
      $display("FIGURE holdoff_margin_ps %.1f", margin_min * 1000.0);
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
