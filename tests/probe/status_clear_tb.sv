`timescale 1ns / 1ps

module status_clear_tb;

  parameter int TAPS = 13;

  localparam logic [11:0] ADDRESS_CONTROL = 12'h001;
  localparam logic [11:0] ADDRESS_COMMAND = 12'h002;
  localparam logic [11:0] ADDRESS_STATUS = 12'h003;
  localparam logic [11:0] ADDRESS_INTERVAL = 12'h005;
  localparam logic [11:0] ADDRESS_LOOP_DELAY = 12'h006;
  localparam logic [11:0] ADDRESS_GAIN = 12'h007;
  localparam logic [11:0] ADDRESS_CENTRE = 12'h008;
  localparam logic [11:0] ADDRESS_PULSE = 12'h010;
  localparam logic [11:0] ADDRESS_TAP = 12'h040;
  localparam logic [11:0] ADDRESS_DRIVE = 12'h400;
  localparam logic [11:0] ADDRESS_TARGET = 12'h600;
  localparam int STATUS_UPDATE_BUSY = 2;
  localparam int STATUS_CLEAR_BUSY = 8;
  localparam int STATUS_INTERVAL_RUNNING = 9;
  localparam int STATUS_BIT [3] = '{0, 1, 10};  // overrun, adc_gap, drive_clipped
  localparam int OVERRUN = 0;
  localparam int ADC_GAP = 1;
  localparam int DRIVE_CLIPPED = 2;
  localparam int DSP_PS = 7143;
  localparam int CFG_LAG_PS = 2000;               // clk_cfg edge behind clk_dsp at each case
  localparam int TURN = 600;                      // clk_dsp cycles from marker to marker
  localparam int CLIP_BIN = 100;
  localparam int CLIP_TARGET = 1000;
  localparam int LOCATE_LAUNCH = 4;               // clk_cfg edges before the first clear
  localparam int LOCATE_OFFSET = 4;               // clk_dsp edges before the first stimulus
  localparam int SPREAD = 3;                      // cases each side of the coincidence
  localparam int TRIES = 5;
  localparam int LOCATE_TRIES = 4;

  logic        clk_dsp = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        rst_dsp_n = 1'b0;
  logic        rst_cfg_n = 1'b0;
  logic [13:0] adc_data = 14'd0;
  logic        adc_valid = 1'b1;
  logic [15:0] dac_data;
  logic        dac_valid;
  logic [31:0] tmr_freq = 32'h0080_0000;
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
  // The clk_cfg period is a plusarg in ps, five clk_dsp periods by default. Each case starts
  // at a clk_cfg edge placed 2 ns behind a clk_dsp edge, by stretching the clk_cfg low phase
  // before it, so that every case sees the same phase whatever the ratio. A stimulus moved
  // by one clk_dsp edge then moves by exactly one cycle against a clear launched at a given
  // clk_cfg edge of the case.
  int      cfg_ps = 5 * DSP_PS;
  realtime cfg_next_rise = (DSP_PS - DSP_PS / 2 + CFG_LAG_PS) / 1000.0;

  initial begin
    forever begin
      #((DSP_PS - DSP_PS / 2) / 1000.0);
      clk_dsp = 1'b1;
      #((DSP_PS / 2) / 1000.0);
      clk_dsp = 1'b0;
    end
  end

  initial begin
    void'($value$plusargs("cfg_ps=%d", cfg_ps));
    forever begin
      while (cfg_next_rise - $realtime > 1.0e-5) begin
        #(cfg_next_rise - $realtime);
      end
      cfg_next_rise = $realtime + cfg_ps / 1000.0;
      clk_cfg = 1'b1;
      #((cfg_ps / 2) / 1000.0);
      clk_cfg = 1'b0;
    end
  end

  // Moves the pending clk_cfg edge later, to the first place CFG_LAG_PS behind a clk_dsp
  // edge, and waits for it.
  task automatic align_cfg();
    longint edge_ps;
    edge_ps = longint'(cfg_next_rise * 1000.0) - (DSP_PS - DSP_PS / 2) - CFG_LAG_PS;
    edge_ps = (edge_ps + DSP_PS - 1) / DSP_PS * DSP_PS;
    cfg_next_rise = (edge_ps + DSP_PS - DSP_PS / 2 + CFG_LAG_PS) / 1000.0;
    @(posedge clk_cfg);
  endtask

  function automatic string sticky_name(int sticky);
    case (sticky)
      OVERRUN: return "overrun";
      ADC_GAP: return "adc_gap";
      default: return "drive_clipped";
    endcase
  endfunction

  // MONITOR
  // Each value is taken at the falling edge, so it is the one that the next rising edge of
  // clk_dsp samples. The model follows the interface note: a W1C clears the bit, and a set
  // event in the same cycle wins.
  int         cycle = 0;
  logic [2:0] model = 3'b000;
  logic [2:0] read_expected;
  int         status_reads = 0;
  logic [2:0] touched = 3'b000;        // set or cleared since the last STATUS read
  int         unknowns = 0;
  int         event_cycle [3] = '{-1, -1, -1};        // last set event and clear in the running case
  int         clear_cycle [3] = '{-1, -1, -1};
  int         coincidence_cycle [3] = '{-1, -1, -1};
  int         read_event_cycle [3];    // the same at the STATUS read of the case
  int         read_clear_cycle [3];
  int         read_coincidence_cycle [3];

  always @(negedge clk_dsp) begin
    logic       status_access;
    logic [2:0] set;
    logic [2:0] clear;

    cycle++;
    if (dut.rst_dsp_sync_n !== 1'b1) begin
      model = 3'b000;
    end else begin
      status_access = (dut.u_register_bank.execute === 1'b1) &&
                      (dut.u_register_bank.exec_address === ADDRESS_STATUS);
      set = {dut.u_register_bank.drive_clip_event, dut.u_register_bank.adc_gap_event,
             dut.u_register_bank.overrun_event};
      for (int s = 0; s < 3; s++) begin
        clear[s] = status_access && (dut.u_register_bank.exec_write === 1'b1) &&
                   (dut.u_register_bank.exec_wdata[STATUS_BIT[s]] === 1'b1);
      end
      if ($isunknown(set) || $isunknown(dut.u_register_bank.write_now)) begin
        unknowns++;
        $display("FAIL unknown set event or write at cycle %0d: events %b, write_now %b", cycle, set,
                 dut.u_register_bank.write_now);
      end

      if (status_access && (dut.u_register_bank.exec_write === 1'b0)) begin
        status_reads++;
        read_expected = model;
        touched = 3'b000;
        read_event_cycle = event_cycle;
        read_clear_cycle = clear_cycle;
        read_coincidence_cycle = coincidence_cycle;
      end

      for (int s = 0; s < 3; s++) begin
        if (set[s] === 1'b1) begin
          event_cycle[s] = cycle;
          touched[s] = 1'b1;
        end
        if (clear[s]) begin
          clear_cycle[s] = cycle;
          touched[s] = 1'b1;
        end
        if (set[s] === 1'b1 && clear[s]) begin
          coincidence_cycle[s] = cycle;
        end
        model[s] = (set[s] === 1'b1) | (model[s] & !clear[s]);
      end
    end
  end

  `include "register_port.svh"

  // STATUS READ
  // Every read is held to the model in its own execution cycle. After a mismatch the model
  // takes the value read, unless the bit has changed since, so that one fault is reported
  // once.
  int failures = 0;

  task automatic status_read(output logic [31:0] status);
    int reads_before;
    reads_before = status_reads;
    port_read(ADDRESS_STATUS, status);
    if (status_reads != reads_before + 1) begin
      failures++;
      $display("FAIL the STATUS read was not seen to execute");
      return;
    end
    for (int s = 0; s < 3; s++) begin
      if (status[STATUS_BIT[s]] !== read_expected[s]) begin
        failures++;
        $display("FAIL STATUS[%0d] (%s) reads %b, expected %b", STATUS_BIT[s], sticky_name(s),
                 status[STATUS_BIT[s]], read_expected[s]);
        if (!touched[s]) begin
          model[s] = status[STATUS_BIT[s]];
        end
      end
    end
  endtask

  task automatic pulse_marker();
    @(posedge clk_dsp);
    tmr_marker <= 1'b1;
    @(posedge clk_dsp);
    tmr_marker <= 1'b0;
  endtask

  // Waits until no pass or bank clear runs, then starts an interval if none runs.
  task automatic prepare_interval();
    logic [31:0] status;
    for (int i = 0; i < TRIES; i++) begin
      do begin
        status_read(status);
      end while (status[STATUS_UPDATE_BUSY] !== 1'b0 || status[STATUS_CLEAR_BUSY] !== 1'b0);
      if (status[STATUS_INTERVAL_RUNNING] === 1'b1) begin
        return;
      end
      pulse_marker();
    end
    failures++;
    $display("FAIL no interval started after %0d markers", TRIES);
  endtask

  // STIMULI
  // overrun: a marker that ends an interval while the update pass of the previous one runs
  // adc_gap: adc_valid low for one cycle while every cycle is a bin crossing
  // drive_clipped: two markers one turn apart, so that every bin is crossed exactly once
  // and the error of CLIP_BIN, the only one that is not 0, takes one drive entry past the
  // upper rail
  task automatic stimulus(int sticky);
    case (sticky)
      OVERRUN: begin
        tmr_marker <= 1'b1;
        @(posedge clk_dsp);
        tmr_marker <= 1'b0;
      end
      ADC_GAP: begin
        adc_valid <= 1'b0;
        @(posedge clk_dsp);
        adc_valid <= 1'b1;
      end
      default: begin
        tmr_marker <= 1'b1;
        @(posedge clk_dsp);
        tmr_marker <= 1'b0;
        repeat (TURN - 1) @(posedge clk_dsp);
        tmr_marker <= 1'b1;
        @(posedge clk_dsp);
        tmr_marker <= 1'b0;
      end
    endcase
  endtask

  // An interval runs, and before an overrun case the update pass of the previous one too.
  task automatic prepare(int sticky);
    logic [31:0] status;
    prepare_interval();
    if (sticky == OVERRUN) begin
      pulse_marker();
      repeat (20) @(posedge clk_dsp);
      status_read(status);
      if (status[STATUS_UPDATE_BUSY] !== 1'b1 || status[STATUS_INTERVAL_RUNNING] !== 1'b1) begin
        failures++;
        $display("FAIL the marker before an overrun case started no update pass or no interval");
      end
    end
  endtask

  // CASES
  // The stimulus starts `offset` clk_dsp edges after a clk_cfg edge, and the W1C of the bit
  // is launched `launch` clk_cfg edges after that same edge. The case ends with a STATUS read
  // once no pass runs, and gives the cycle of the last set event minus that of the clear.
  int cases [3] = '{0, 0, 0};
  int coincidences [3] = '{0, 0, 0};

  task automatic run_case(int sticky, int launch, int offset, output int distance, output bit placed);
    logic [31:0] status;
    int          bit_index;

    bit_index = STATUS_BIT[sticky];
    placed = 1'b0;
    distance = 0;
    prepare(sticky);
    for (int s = 0; s < 3; s++) begin
      event_cycle[s] = -1;
      clear_cycle[s] = -1;
      coincidence_cycle[s] = -1;
    end
    align_cfg();
    fork
      begin
        repeat (launch) @(posedge clk_cfg);
        port_write(ADDRESS_STATUS, 32'd1 << bit_index);
      end
      begin
        repeat (offset) @(posedge clk_dsp);
        stimulus(sticky);
      end
    join
    do begin
      status_read(status);
    end while (status[STATUS_UPDATE_BUSY] !== 1'b0);
    cases[sticky]++;

    if (read_clear_cycle[sticky] < 0) begin
      failures++;
      $display("FAIL STATUS[%0d] launch %0d offset %0d: the clear was not seen to execute", bit_index, launch,
               offset);
      return;
    end
    if (read_event_cycle[sticky] < 0) begin
      failures++;
      $display("FAIL STATUS[%0d] launch %0d offset %0d: no %s event before the read", bit_index, launch, offset,
               sticky_name(sticky));
      return;
    end
    distance = read_event_cycle[sticky] - read_clear_cycle[sticky];
    placed = 1'b1;

    // A coincidence counts only if no later set event of the bit came before the read.
    if (read_coincidence_cycle[sticky] >= 0 &&
        read_coincidence_cycle[sticky] == read_event_cycle[sticky]) begin
      coincidences[sticky]++;
      $display("STATUS[%0d] %s: W1C and set event both in cycle %0d, the bit reads %b", bit_index,
               sticky_name(sticky), read_coincidence_cycle[sticky], status[bit_index]);
      if (status[bit_index] !== 1'b1) begin
        failures++;
        $display("FAIL STATUS[%0d] (%s) reads %b after its W1C met its set event in cycle %0d, expected 1",
                 bit_index, sticky_name(sticky), status[bit_index], read_coincidence_cycle[sticky]);
      end
    end
  endtask

  // One case finds the distance from the clear to the set event, and the stimulus then
  // moves by that many clk_dsp cycles, so that the middle case of the sweep puts both in one
  // cycle and its neighbours step one cycle either side. Where the stimulus would have to
  // start before the case, the clear is launched later by enough clk_cfg cycles and located
  // again, because the clk_dsp cycles in a clk_cfg period vary with the phase.
  task automatic sweep(int sticky);
    int distance;
    bit placed;
    int launch;
    int offset;
    int tries;

    launch = LOCATE_LAUNCH;
    tries = 0;
    do begin
      run_case(sticky, launch, LOCATE_OFFSET, distance, placed);
      if (!placed) begin
        return;
      end
      $display("STATUS[%0d] %s: set event %0d cycles after the clear at launch %0d offset %0d",
               STATUS_BIT[sticky], sticky_name(sticky), distance, launch, LOCATE_OFFSET);
      offset = LOCATE_OFFSET - distance;
      if (offset < SPREAD) begin
        launch += ((SPREAD - offset) * DSP_PS + cfg_ps - 1) / cfg_ps;
      end
      tries++;
    end while (offset < SPREAD && tries < LOCATE_TRIES);
    if (offset < SPREAD) begin
      failures++;
      $display("FAIL STATUS[%0d] %s: no launch of the clear found after the stimulus within %0d tries",
               STATUS_BIT[sticky], sticky_name(sticky), LOCATE_TRIES);
      return;
    end
    $display("STATUS[%0d] %s: sweep at launch %0d, offsets %0d to %0d", STATUS_BIT[sticky], sticky_name(sticky),
             launch, offset - SPREAD, offset + SPREAD);

    for (int step = -SPREAD; step <= SPREAD; step++) begin
      run_case(sticky, launch, offset + step, distance, placed);
      if (placed && distance != step) begin
        failures++;
        $display("FAIL STATUS[%0d] offset %0d: set event %0d cycles after the clear, expected %0d",
                 STATUS_BIT[sticky], offset + step, distance, step);
      end
    end
  endtask

  // SEQUENCE
  logic [31:0] status;

  initial begin
    repeat (10) @(posedge clk_cfg);
    $display("clk_dsp %0d ps, clk_cfg %0d ps", DSP_PS, cfg_ps);
    rst_dsp_n <= 1'b1;
    rst_cfg_n <= 1'b1;
    do begin
      status_read(status);
    end while (status[STATUS_CLEAR_BUSY] !== 1'b0);

    // Every drive entry sits at the upper rail, so that only a correction above 0 clips. All
    // of them are written, because an unknown entry makes drive_clip_event unknown.
    for (int i = 0; i < 512; i++) begin
      port_write(ADDRESS_DRIVE + 12'(i), 32'h007F_FFFF);
      port_write(ADDRESS_TARGET + 12'(i), 32'd0);
    end

    // unity filter at full gain, k = 0, no loop delay
    for (int j = 0; j < TAPS; j++) begin
      port_write(ADDRESS_TAP + 12'(j), (j == TAPS / 2) ? 32'h0000_1FFF : 32'd0);
    end
    port_write(ADDRESS_GAIN, 32'h0000_0FFF);
    port_write(ADDRESS_CENTRE, 32'd0);
    port_write(ADDRESS_INTERVAL, 32'd0);
    port_write(ADDRESS_LOOP_DELAY, 32'd0);

    // pulse 0 over the whole table, captured
    port_write(ADDRESS_PULSE + 12'd0, 32'd0);
    port_write(ADDRESS_PULSE + 12'd1, 32'd0);
    port_write(ADDRESS_PULSE + 12'd2, 32'h0200_0000);
    port_write(ADDRESS_PULSE + 12'd3, 32'h0000_4000);
    port_write(ADDRESS_PULSE + 12'd4, 32'h0000_0003);
    port_write(ADDRESS_COMMAND, 32'h0000_0007);
    port_write(ADDRESS_CONTROL, 32'h0000_0001);

    // One bin per cycle, so that every cycle of an interval is a bin crossing.
    tmr_freq <= 32'h0080_0000;
    sweep(ADC_GAP);

    tmr_freq <= 32'((64'd1 << 32) / 64'(TURN));
    sweep(OVERRUN);

    port_write(ADDRESS_TARGET + 12'(CLIP_BIN), 32'(CLIP_TARGET));
    sweep(DRIVE_CLIPPED);

    for (int s = 0; s < 3; s++) begin
      $display("STATUS[%0d] %s: %0d cases, %0d with the W1C in the cycle of the set event", STATUS_BIT[s],
               sticky_name(s), cases[s], coincidences[s]);
    end
    if (coincidences[OVERRUN] == 0 || coincidences[ADC_GAP] == 0 || coincidences[DRIVE_CLIPPED] == 0) begin
      $display("FAIL a sticky bit had no W1C in the cycle of its set event");
      $error("no coincidence for every sticky bit");
    end else if (failures > 0 || unknowns > 0) begin
      $error("%0d failures, %0d unknown cycles", failures, unknowns);
    end else begin
      $display("STATUS CLEAR PASS");
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL watchdog: the run did not finish");
    $finish;
  end

endmodule
