`timescale 1ns / 1ps

module drongo_awg_tb;
  import drongo_awg_reference::*;

  // PINS
  logic        clk_dsp;
  logic        clk_cfg;
  logic        rst_dsp_n;
  logic        rst_cfg_n;
  logic [13:0] adc_data;
  logic        adc_valid;
  logic [15:0] dac_data;
  logic        dac_valid;
  logic [31:0] tmr_freq;
  logic        tmr_marker;
  logic        cfg_req;
  logic        cfg_write;
  logic [11:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  drongo_awg dut (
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

  reference_model model = new();

  // RUN SETTINGS
  string     test_name = "";
  int        seed = 0;
  real       dsp_period = 0.0;
  real       cfg_period = 0.0;
  real       cfg_offset = 0.0;
  bit [63:0] random_state = 0;
  bit        clocks_running = 0;

  // STIMULUS STATE
  bit [31:0] frequency = 0;
  bit        marker_enable = 0;
  bit        marker_strict = 0;
  int        marker_hold = 0;
  int        turn_cycles = 0;
  int        turn_jitter = 0;
  int        turn_queue [$];
  longint    marker_due = 0;
  longint    last_marker_cycle = 0;
  int        marker_count = 0;

  localparam int ADC_RANDOM = 0;
  localparam int ADC_LOOP = 1;
  localparam int ADC_CONSTANT = 2;
  localparam int GAP_NONE = 0;
  localparam int GAP_RANDOM = 1;
  localparam int GAP_AT_CROSSINGS = 2;
  localparam int GAP_BETWEEN_CROSSINGS = 3;
  localparam int GAP_ALWAYS = 4;
  localparam int LOOP_LATENCY = 31;
  // A reset pin sampled low at edge c holds its side from edge c + 2: the third edge counting the sampling one.
  // With test_mode high the pin acts at once, so the side is held from edge c.
  localparam int RESET_EDGES = 2;

  bit        script_active = 0;
  int        script_vector = 0;
  bit [31:0] script_phase [2048] = '{default: 0};
  longint    script_start = 0;
  logic [32:0] case_words [2048] = '{default: 0};
  bit [15:0] case_samples [2048] = '{default: 0};
  int        case_checked = 0;

  int        adc_mode = 0;
  int        gap_mode = 0;
  int        gap_percent = 0;
  int        adc_constant = 0;
  int        adc_noise = 0;
  bit [15:0] dac_history [64] = '{default: 0};

  // MEASUREMENTS
  bit        measure_markers = 0;
  longint    marker_queue [$];
  int        marker_delay_min = 0;
  int        marker_delay_max = 0;
  int        marker_delay_count = 0;
  bit        count_gaps = 0;
  bit        dac_valid_seen = 0;
  int        dac_gap_cycles = 0;
  int        last_update_cycles = 0;
  int        dac_compared = 0;
  int        dac_nonzero = 0;
  int        waited_transfers = 0;
  int        cut_entries_written = 0;
  int        cut_entries_kept = 0;

  // REGISTER PORT STATE
  bit        transfer_open = 0;
  bit        transfer_saw_dsp_reset = 0;
  bit        acknowledge_allowed = 0;
  logic [31:0] held_rdata = 0;
  longint    cfg_cycle = 0;
  int        transfer_cycles_last = 0;
  int        transfers = 0;
  bit        cfg_release_at_request = 0;
  bit        either_active = 0;
  bit [31:0] either_value = 0;

  // RESET SAMPLES
  bit [3:0]  dsp_reset_samples = 0;
  int        dsp_samples = 0;
  bit        dsp_in_reset = 0;
  longint    dsp_reset_first = 0;
  longint    dsp_reset_last = 0;
  bit [3:0]  cfg_reset_samples = 0;
  int        cfg_samples = 0;
  bit        cfg_in_reset = 0;
  bit        cfg_checking = 0;

  // RANDOM NUMBERS
  function automatic bit [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % 32'(limit));
  endfunction

  function automatic int random_between(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic void fail(string message);
    model.fail(message);
  endfunction

  // CLOCKS
  initial begin
    clk_dsp = 0;
    clk_cfg = 0;
    rst_dsp_n = 0;
    rst_cfg_n = 0;
    adc_data = 0;
    adc_valid = 0;
    tmr_freq = 0;
    tmr_marker = 0;
    cfg_req = 0;
    cfg_write = 0;
    cfg_addr = 0;
    cfg_wdata = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    wait (clocks_running);
    forever #(dsp_period / 2.0) clk_dsp = !clk_dsp;
  end

  initial begin
    wait (clocks_running);
    #(cfg_offset);
    forever #(cfg_period / 2.0) clk_cfg = !clk_cfg;
  end

  // DSP INPUTS
  always @(negedge clk_dsp) begin
    longint next;
    bit fire;
    int value;
    bit valid;
    next = model.cycle + 1;

    fire = 0;
    if (marker_enable && next >= marker_due) begin
      if (marker_strict) begin
        if (model.marker_ambiguous(next)) fail("a strict marker meets the uncertain end of a pass");
        fire = 1;
      end else if (marker_hold == 0 && !model.marker_ambiguous(next)) begin
        fire = 1;
      end
    end
    if (fire) begin
      int length;
      if (turn_queue.size() > 0) length = turn_queue.pop_front();
      else length = turn_cycles + (turn_jitter > 0 ? random_between(-turn_jitter, turn_jitter) : 0);
      marker_due = next + length;
    end
    tmr_marker <= fire;
    tmr_freq <= frequency;
    if (script_active) begin
      tmr_marker <= script_vector == 0;
      tmr_freq <= script_vector == 0 ? 32'd0 : script_phase[script_vector] - script_phase[script_vector - 1];
      if (script_vector == 0) script_start = next;
      script_vector++;
      if (script_vector == 2048) script_active = 0;
    end

    case (adc_mode)
      ADC_LOOP: begin
        value = int'(round_shift(signed_field(dac_history[(next - LOOP_LATENCY) % 64], 16), 1));
        if (adc_noise > 0) value += random_between(-adc_noise, adc_noise);
        value = int'(saturate(value, 14));
      end
      ADC_CONSTANT: value = adc_constant;
      default: value = int'(signed_field(random32(), 14));
    endcase
    case (gap_mode)
      GAP_RANDOM: valid = random_below(100) >= gap_percent;
      GAP_AT_CROSSINGS: valid = !(model.crossing_at(next) && random_below(100) < gap_percent);
      GAP_BETWEEN_CROSSINGS: valid = model.crossing_at(next) || random_below(100) >= gap_percent;
      GAP_ALWAYS: valid = 0;
      default: valid = 1;
    endcase
    adc_data <= 14'(value);
    adc_valid <= valid;
  end

  // DSP MONITOR
  always @(posedge clk_dsp) begin
    bit [15:0] dac_value;
    dsp_reset_samples = {dsp_reset_samples[2:0], rst_dsp_n === 1'b1};
    dsp_samples++;
    dsp_in_reset = dsp_samples <= RESET_EDGES || !dsp_reset_samples[test_mode === 1'b1 ? 0 : RESET_EDGES];
    model.dsp_edge(dsp_in_reset, tmr_marker === 1'b1, tmr_freq, adc_data, adc_valid === 1'b1);
    if (dsp_in_reset && dsp_samples > RESET_EDGES) model.checking = 1;
    if (dsp_in_reset && model.cycle != dsp_reset_last + 1) dsp_reset_first = model.cycle;
    if (dsp_in_reset) dsp_reset_last = model.cycle;
    if (dsp_in_reset && transfer_open) transfer_saw_dsp_reset = 1;

    dac_value = $isunknown(dac_data) ? 16'd0 : dac_data;
    dac_history[model.cycle % 64] = dac_valid === 1'b1 ? dac_value : 16'd0;

    if (model.checking) begin
      if (dac_valid !== model.expect_valid)
        fail($sformatf("dac_valid is %b, expected %b", dac_valid, model.expect_valid));
      else if (!model.expect_valid && dac_data !== 16'd0)
        fail($sformatf("dac_data is %h while dac_valid is low", dac_data));
      else if (model.expect_valid && model.expect_known) begin
        dac_compared++;
        if (model.expect_data != 0) dac_nonzero++;
        if (dac_data !== model.expect_data)
          fail($sformatf("dac_data is %h, expected %h", dac_data, model.expect_data));
      end
    end

    if (tmr_marker === 1'b1 && !dsp_in_reset) begin
      last_marker_cycle = model.cycle;
      marker_count++;
      if (measure_markers) begin
        if (dac_valid === 1'b1 && dac_data !== 16'd0)
          fail("marker cycle has a nonzero sample, so the first sample of the turn is not identifiable");
        marker_queue.push_back(model.cycle);
      end
    end
    if (marker_queue.size() > 0 && model.cycle > marker_queue[0]) begin
      if (dac_valid === 1'b1 && dac_data !== 16'd0) begin
        int delay;
        delay = int'(model.cycle - marker_queue[0]);
        void'(marker_queue.pop_front());
        if (marker_delay_count == 0 || delay < marker_delay_min) marker_delay_min = delay;
        if (marker_delay_count == 0 || delay > marker_delay_max) marker_delay_max = delay;
        marker_delay_count++;
      end else if (model.cycle - marker_queue[0] > 40) begin
        fail("no first sample within 40 cycles of a marker");
        void'(marker_queue.pop_front());
      end
    end

    if (script_start > 0 && model.cycle >= script_start + 7 && model.cycle < script_start + 7 + 2048) begin
      case_checked++;
      if (dac_data !== case_samples[model.cycle - script_start - 7])
        fail($sformatf("playback case vector %0d: dac_data %h, the model's case gives %h", model.cycle - script_start - 7,
                       dac_data, case_samples[model.cycle - script_start - 7]));
    end

    if (dac_valid === 1'b1) dac_valid_seen = 1;
    else if (count_gaps && dac_valid_seen) dac_gap_cycles++;
  end

  // CFG MONITOR
  always @(posedge clk_cfg) begin
    cfg_cycle++;
    cfg_reset_samples = {cfg_reset_samples[2:0], rst_cfg_n === 1'b1};
    cfg_samples++;
    cfg_in_reset = cfg_samples <= RESET_EDGES || !cfg_reset_samples[test_mode === 1'b1 ? 0 : RESET_EDGES];
    if (cfg_in_reset && cfg_samples > RESET_EDGES) cfg_checking = 1;
    if (cfg_checking) begin
      if (cfg_in_reset) begin
        if (cfg_ack !== 1'b0 || cfg_rdata !== 32'd0)
          fail($sformatf("cfg_ack %b cfg_rdata %h while the port is in reset", cfg_ack, cfg_rdata));
        held_rdata = 0;
        if (!cfg_reset_samples[0]) acknowledge_allowed = 0;
      end else if (cfg_ack === 1'b1) begin
        if (!acknowledge_allowed) fail("cfg_ack without a request");
        acknowledge_allowed = 0;
        held_rdata = cfg_rdata;
      end else begin
        if (cfg_ack !== 1'b0) fail("cfg_ack is unknown");
        if (cfg_rdata !== held_rdata)
          fail($sformatf("cfg_rdata changed to %h without cfg_ack", cfg_rdata));
      end
    end
  end

  // REGISTER PORT
  task automatic take_guard();
    if (marker_strict) fail("bench: a write during strict markers");
    marker_hold++;
    repeat (2) @(posedge clk_dsp);
    while (model.cycle - last_marker_cycle < 64) @(posedge clk_dsp);
  endtask

  task automatic release_guard();
    marker_hold--;
  endtask

  typedef struct {
    bit        write;
    bit [11:0] address;
    bit [31:0] data;
    bit [31:0] expect_mask;
    bit [31:0] expect_value;
  } port_request;

  port_request request_queue [$];
  int          requests_issued = 0;
  int          requests_done = 0;
  logic [31:0] request_rdata = 0;

  initial begin
    port_request request;
    logic [31:0] rdata;
    wait (clocks_running);
    forever begin
      wait (requests_issued > requests_done);
      request = request_queue.pop_front();
      access(request.write, request.address, request.data, rdata);
      if ((rdata & request.expect_mask) !== request.expect_value)
        fail($sformatf("read of %03h gives %h, expected %h under mask %h", request.address, rdata,
                       request.expect_value, request.expect_mask));
      request_rdata = rdata;
      requests_done++;
    end
  end

  task automatic access(input bit write, input bit [11:0] address, input bit [31:0] data, output logic [31:0] rdata);
    bit guard;
    bit known;
    bit in_pass;
    bit pre_known;
    bit strict_after_reset;
    bit [31:0] expected;
    bit [31:0] alternative;
    bit [31:0] pre_value;
    longint request_cycle;
    longint acknowledge_cycle;
    longint pass_end;
    int waited;
    string detail;

    guard = write || model.is_memory(address);
    if (guard) take_guard();
    @(negedge clk_cfg);
    if (cfg_release_at_request) begin
      rst_cfg_n = 1;
      cfg_release_at_request = 0;
    end
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = write ? data : random32();
    cfg_req = 1;
    transfer_open = 1;
    transfer_saw_dsp_reset = dsp_in_reset;
    // a request raised with the DSP side already in reset can only execute after it
    strict_after_reset = rst_dsp_n !== 1'b1 || dsp_in_reset;
    acknowledge_allowed = 1;
    request_cycle = model.cycle;
    pre_value = model.read_register(address, pre_known);
    in_pass = model.pass_kind != PASS_NONE && request_cycle >= model.pass_busy_from + 4 &&
              request_cycle + 24 < model.pass_end_low;
    pass_end = model.pass_end_low;

    waited = 0;
    do begin
      @(posedge clk_cfg);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("no cfg_ack for the transfer to %03h", address));
        finish_run();
      end
    end while (cfg_ack !== 1'b1);
    rdata = cfg_rdata;
    acknowledge_cycle = model.cycle;
    transfer_cycles_last = waited;
    transfers++;
    @(negedge clk_cfg);
    cfg_req = 0;
    transfer_open = 0;

    if (in_pass && (model.is_memory(address) || (write && address == ADDRESS_COMMAND && data[4:3] != 0)))
      waited_transfers++;
    if (in_pass && (model.is_memory(address) || (write && address == ADDRESS_COMMAND && data[4:3] != 0)) &&
        acknowledge_cycle < pass_end)
      fail($sformatf("the access to %03h did not wait for the pass (acknowledged in cycle %0d, pass ends after %0d)",
                     address, acknowledge_cycle, pass_end));
    if (!in_pass && !model.is_memory(address) && !(write && address == ADDRESS_COMMAND) &&
        !transfer_saw_dsp_reset && acknowledge_cycle - request_cycle > 64)
      fail($sformatf("the transfer to %03h took %0d clk_dsp cycles", address, acknowledge_cycle - request_cycle));

    if (write) begin
      if (rdata !== 32'd0) fail($sformatf("cfg_rdata is %h after a write", rdata));
      model.write_register(address, data, request_cycle, acknowledge_cycle);
    end else if (address == ADDRESS_STATUS) begin
      if (!transfer_saw_dsp_reset && ($isunknown(rdata) || !model.status_matches(rdata, request_cycle, acknowledge_cycle, detail)))
        fail($sformatf("STATUS read %h: %s", rdata, detail));
    end else if (address == ADDRESS_UPDATE_CYCLES) begin
      if ($isunknown(rdata) || rdata[31:16] != 0 || (rdata != 0 && (rdata < 32'(511 + model.taps) || rdata > PASS_LONGEST)))
        fail($sformatf("UPDATE_CYCLES is %0d, outside %0d..%0d", rdata, 511 + model.taps, PASS_LONGEST));
      else if (rdata != 0) last_update_cycles = int'(rdata);
    end else if (model.memory_either(address, alternative)) begin
      expected = model.memory_candidate(address);
      if (rdata === expected) cut_entries_written++;
      else if (rdata === alternative) cut_entries_kept++;
      else
        fail($sformatf("read of %03h after a cut pass gives %h, expected %h from the pass or %h from before it",
                       address, rdata, expected, alternative));
      model.settle_memory(address, rdata);
    end else begin
      expected = model.read_register(address, known);
      if (transfer_saw_dsp_reset && !strict_after_reset) begin
        if (known && pre_known && rdata !== expected && rdata !== pre_value)
          fail($sformatf("read of %03h across a DSP reset gives %h, expected %h or %h", address, rdata, pre_value, expected));
      end else if (either_active && rdata === either_value) begin
        model.write_register(address, either_value, model.cycle, model.cycle);
      end else if (known && rdata !== expected) begin
        fail($sformatf("read of %03h gives %h, expected %h", address, rdata, expected));
      end
      either_active = 0;
    end
    if (guard) release_guard();
  endtask

  // Transfers are queued and run in order by the driver. Every wait lets the queue drain first.
  function automatic void port_queue(input bit write, input bit [11:0] address, input bit [31:0] data,
                                     input bit [31:0] mask, input bit [31:0] value);
    request_queue.push_back('{write, address, data, mask, value});
    requests_issued++;
  endfunction

  function automatic void port_write(input bit [11:0] address, input bit [31:0] data);
    port_queue(1, address, data, 0, 0);
  endfunction

  function automatic void port_check(input bit [11:0] address);
    port_queue(0, address, 0, 0, 0);
  endfunction

  function automatic void check_status_bit(input int bit_index, input bit value);
    port_queue(0, ADDRESS_STATUS, 0, 32'd1 << bit_index, 32'(value) << bit_index);
  endfunction

  task automatic port_sync();
    wait (requests_done == requests_issued);
  endtask

  task automatic port_read(input bit [11:0] address, output logic [31:0] rdata);
    port_check(address);
    port_sync();
    rdata = request_rdata;
  endtask

  // WAITS
  task automatic wait_dsp(input int cycles);
    port_sync();
    repeat (cycles) @(posedge clk_dsp);
  endtask

  task automatic wait_cfg(input int cycles);
    port_sync();
    repeat (cycles) @(posedge clk_cfg);
  endtask

  task automatic wait_markers(input int count);
    int target;
    port_sync();
    target = marker_count + count;
    while (marker_count < target) @(posedge clk_dsp);
  endtask

  task automatic wait_pass();
    port_sync();
    while (model.pass_kind != PASS_NONE) @(posedge clk_dsp);
    wait_dsp(4);
  endtask

  task automatic wait_clear();
    port_sync();
    while (model.clear_running) @(posedge clk_dsp);
    wait_dsp(4);
  endtask

  task automatic wait_swap();
    port_sync();
    while (model.swap_pending) @(posedge clk_dsp);
    wait_dsp(8);
  endtask

  task automatic wait_out_of_reset();
    while (dsp_in_reset || cfg_in_reset || model.run_length < 8) @(posedge clk_dsp);
  endtask

  // RESETS
  task automatic pulse_dsp_reset(input int cycles);
    @(negedge clk_dsp);
    rst_dsp_n = 0;
    repeat (cycles) @(negedge clk_dsp);
    rst_dsp_n = 1;
  endtask

  task automatic pulse_cfg_reset(input int cycles);
    @(negedge clk_cfg);
    rst_cfg_n = 0;
    repeat (cycles) @(negedge clk_cfg);
    rst_cfg_n = 1;
  endtask

  // Both resets from the start of the run, each held for its own number of cycles.
  task automatic power_up(input int dsp_cycles, input int cfg_cycles);
    fork
      begin
        repeat (dsp_cycles) @(negedge clk_dsp);
        rst_dsp_n = 1;
      end
      begin
        repeat (cfg_cycles) @(negedge clk_cfg);
        rst_cfg_n = 1;
      end
    join
    wait_out_of_reset();
    read_id();
  endtask

  task automatic read_id();
    logic [31:0] id;
    @(negedge clk_cfg);
    cfg_req = 1;
    cfg_write = 0;
    cfg_addr = ADDRESS_ID;
    acknowledge_allowed = 1;
    transfer_open = 1;
    do @(posedge clk_cfg); while (cfg_ack !== 1'b1);
    id = cfg_rdata;
    @(negedge clk_cfg);
    cfg_req = 0;
    transfer_open = 0;
    if ($isunknown(id) || id[31:8] != 24'hDA5701 || id[7:0] < 8 || id[7:0] > 16)
      fail($sformatf("ID reads %h", id));
    else model.taps = id[7:0];
  endtask

  // SETUP TASKS
  function automatic void set_pulse(input int p, input bit [31:0] position, input bit [31:0] increment, input int start,
                           input int length, input int amplitude, input bit enable, input bit capture_flag);
    bit [11:0] base;
    base = ADDRESS_PULSE + 12'(8 * p);
    port_write(base, position);
    port_write(base + 1, increment);
    port_write(base + 2, {6'd0, 10'(length), 7'd0, 9'(start)});
    port_write(base + 3, 32'(amplitude));
    port_write(base + 4, {30'd0, capture_flag, enable});
  endfunction

  function automatic void set_filter(input int centre_tap, input int before_tap, input int main_tap, input int after_tap,
                                     input int gain_value);
    for (int j = 0; j < model.taps; j++) begin
      int value;
      value = j == centre_tap ? main_tap : j == centre_tap + 1 ? after_tap : j == centre_tap - 1 ? before_tap : 0;
      port_write(ADDRESS_TAP + 12'(j), 32'(14'(value)));
    end
    port_write(ADDRESS_GAIN, 32'(gain_value));
    port_write(ADDRESS_CENTRE, 32'(centre_tap));
    port_write(ADDRESS_COMMAND, COMMAND_COMMIT_FILTER);
  endfunction

  function automatic void load_drive_and_target(input int first, input int count, input int scale);
    for (int i = first; i < first + count; i++) begin
      int target;
      int bin;
      bin = i & 511;
      target = 1000 + 30 * (bin % 64) + 150 * ((bin / 64) % 4);
      port_write(ADDRESS_TARGET + 12'(bin), 32'(target));
      port_write(ADDRESS_DRIVE + 12'(bin), 32'(target * scale * 256));
    end
  endfunction

  task automatic publish();
    port_write(ADDRESS_COMMAND, COMMAND_PUBLISH);
    port_sync();
    wait_pass();
  endtask

  task automatic start_markers(input int cycles, input int jitter);
    port_sync();
    turn_cycles = cycles;
    turn_jitter = jitter;
    marker_due = model.cycle + 4;
    marker_enable = 1;
  endtask

  function automatic void read_memories(input int first, input int count, input int step);
    for (int i = first; i < first + count; i += step) begin
      port_check(ADDRESS_DRIVE + 12'(i & 511));
      port_check(ADDRESS_TABLE + 12'(i & 511));
    end
  endfunction


  // A playing setup used by several runs: one captured pulse per 64-entry window, with
  // drive and target loaded over the windows and published into the idle table.
  task automatic standard_setup(input int pulses, input int turn, input int k, input int delay);
    frequency = 32'((64'd1 << 32) / 64'(turn));
    load_drive_and_target(0, 64 * pulses + 1, 2);
    set_filter(model.taps / 2, 0, 4506, 3686, 3072);
    publish();
    for (int p = 0; p < pulses; p++)
      set_pulse(p, 32'(p) << 30, p == 0 ? 32'd0 : (p[0] ? 32'h0001_0000 : 32'hFFFF_0000), 64 * p, 64,
                32'h8000 - 32'h800 * p, 1, 1);
    port_write(ADDRESS_INTERVAL, 32'(k));
    port_write(ADDRESS_LOOP_DELAY, 32'(delay));
    port_write(ADDRESS_COMMAND, COMMAND_COMMIT_PULSES | COMMAND_COMMIT_CAPTURE);
  endtask

  // END OF RUN
  task automatic end_run();
    port_sync();
    wait_dsp(20);
    finish_run();
  endtask

  task automatic finish_run();
    if (model.errors == 0 && dac_compared == 0 && test_name != "registers") fail("no DAC sample was compared");
    $display("run %s seed %0d: %0d clk_dsp cycles, %0d samples compared (%0d nonzero), %0d transfers (%0d waited on a pass), %0d updates, %0d publishes, %0d swaps, %0d overruns, %0d crossings",
             test_name, seed, model.cycle, dac_compared, dac_nonzero, transfers, waited_transfers, model.updates,
             model.publishes, model.swaps, model.overruns, model.crossings);
    if (model.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", model.errors);
    $finish;
  endtask

  // WORKLOAD
  task automatic test_workload();
    logic [31:0] status;
    int energy_first;
    power_up(10, 6);
    wait_clear();
    frequency = 32'((64'd1 << 32) / 64'd600);

    // target, drive at half its final level, filter and table
    load_drive_and_target(0, 257, 1);
    set_filter(model.taps / 2, 0, 4506, 3686, 3072);
    publish();

    // four stacking pulses, with pulse 0 held at the turn start so that the first sample of each turn is seen
    set_pulse(0, 32'h0000_0000, 32'h0000_0000, 0, 64, 32'h8000, 1, 1);
    set_pulse(1, 32'h4000_0000, 32'h0001_0000, 64, 64, 32'h7000, 1, 1);
    set_pulse(2, 32'h8000_0000, 32'hFFFF_0000, 128, 64, 32'h9000, 1, 1);
    set_pulse(3, 32'hB000_0000, 32'h0002_0000, 192, 64, 32'h8000, 1, 1);
    port_write(ADDRESS_INTERVAL, 0);
    port_write(ADDRESS_LOOP_DELAY, LOOP_LATENCY);
    port_write(ADDRESS_COMMAND, COMMAND_COMMIT_PULSES | COMMAND_COMMIT_CAPTURE);
    port_write(ADDRESS_CONTROL, 1);
    adc_mode = ADC_LOOP;
    adc_noise = 2;

    port_sync();
    marker_strict = 1;
    measure_markers = 1;
    count_gaps = 1;
    start_markers(600, 0);
    wait_markers(3);
    energy_first = int'(model.error_energy);
    for (int turn = 0; turn < 12; turn++) begin
      wait_markers(8);
      port_check(ADDRESS_STATUS);
      port_check(ADDRESS_UPDATE_CYCLES);
    end
    port_read(ADDRESS_STATUS, status);
    if (status[STATUS_OVERRUN] !== 1'b0) fail("overrun at 200 kHz with k = 0");
    if (model.overruns != 0) fail("model saw an overrun");
    if (model.error_energy * 4 > energy_first)
      fail($sformatf("loop did not converge: error energy %0d after %0d", model.error_energy, energy_first));
    $display("error energy %0d at the start, %0d after %0d updates", energy_first, model.error_energy, model.updates);

    marker_enable = 0;
    marker_strict = 0;
    measure_markers = 0;
    wait_pass();
    port_check(ADDRESS_UPDATE_CYCLES);
    read_memories(0, 257, 3);

    $display("FIGURE update_cycles %0d", last_update_cycles);
    $display("FIGURE marker_to_dac_cycles %0d", marker_delay_max);
    $display("FIGURE dac_gap_cycles %0d", dac_gap_cycles);
    if (marker_delay_count < 90) fail($sformatf("only %0d markers measured", marker_delay_count));
    if (marker_delay_min != marker_delay_max)
      fail($sformatf("marker to DAC varies from %0d to %0d cycles", marker_delay_min, marker_delay_max));
    if (marker_delay_max != 7) fail($sformatf("marker to DAC is %0d cycles, expected 7", marker_delay_max));
    if (last_update_cycles == 0) fail("UPDATE_CYCLES never read nonzero");
  endtask

  // BRING-UP
  task automatic test_bringup();
    logic [31:0] rdata;
    power_up(10, 6);
    // clear of both banks after reset
    port_check(ADDRESS_STATUS);
    wait_clear();
    port_check(ADDRESS_STATUS);
    frequency = 32'((64'd1 << 32) / 64'd700);
    start_markers(700, 0);

    // tables and drive are random: a pulse plays whatever table 0 holds
    port_read(ADDRESS_TABLE + 12'd5, rdata);
    port_read(ADDRESS_DRIVE + 12'd5, rdata);
    set_pulse(0, 32'h1000_0000, 0, 0, 128, 32'h8000, 1, 0);
    port_write(ADDRESS_COMMAND, COMMAND_COMMIT_PULSES);
    wait_markers(2);

    // load drive, target and filter, publish, swap at the next marker
    for (int i = 0; i < 512; i++) begin
      port_write(ADDRESS_DRIVE + 12'(i), random32() & 32'h00FF_FFFF);
      port_write(ADDRESS_TARGET + 12'(i), 32'(signed_field(random32(), 14)));
    end
    for (int j = 0; j < model.taps; j++) port_write(ADDRESS_TAP + 12'(j), random32());
    port_write(ADDRESS_GAIN, random32());
    port_write(ADDRESS_CENTRE, random32());
    port_write(ADDRESS_COMMAND, COMMAND_COMMIT_FILTER);
    port_check(ADDRESS_STATUS);
    publish();
    port_check(ADDRESS_STATUS);
    for (int i = 0; i < 32; i++) port_check(ADDRESS_TABLE + 12'(random_below(512)));
    wait_swap();
    port_check(ADDRESS_STATUS);
    wait_markers(2);

    // load the other table directly and hand it over with a swap command
    for (int i = 0; i < 512; i++) port_write(ADDRESS_TABLE + 12'(i), random32());
    for (int i = 0; i < 16; i++) port_check(ADDRESS_TABLE + 12'(random_below(512)));
    port_write(ADDRESS_COMMAND, COMMAND_SWAP);
    port_check(ADDRESS_STATUS);
    wait_swap();
    port_check(ADDRESS_STATUS);
    wait_markers(2);

    // close the loop on random samples for a few intervals
    set_pulse(0, 32'h1000_0000, 32'h0080_0000, 0, 200, 32'h8000, 1, 1);
    set_pulse(1, 32'h9000_0000, 32'hFF00_0000, 300, 100, 32'hC000, 1, 1);
    port_write(ADDRESS_INTERVAL, 1);
    port_write(ADDRESS_LOOP_DELAY, random_between(1, 20));
    port_write(ADDRESS_COMMAND, COMMAND_COMMIT_PULSES | COMMAND_COMMIT_CAPTURE);
    port_write(ADDRESS_CONTROL, 1);
    wait_markers(12);
    port_check(ADDRESS_STATUS);
    port_write(ADDRESS_CONTROL, 0);
    wait_markers(2);
    wait_pass();
    wait_clear();
    marker_enable = 0;
    for (int i = 0; i < 40; i++) begin
      int bin;
      bin = random_below(512);
      port_check(ADDRESS_DRIVE + 12'(bin));
      port_check(ADDRESS_TABLE + 12'(bin));
      port_check(ADDRESS_TARGET + 12'(bin));
    end
    port_check(ADDRESS_STATUS);
    port_check(ADDRESS_UPDATE_CYCLES);
  endtask

  // REGISTER MAP AND MEETINGS
  task automatic test_registers();
    bit [11:0] unmapped [$];
    power_up(10, 6);

    // reset values and read-back of every setting
    for (int a = 0; a < 9; a++) port_check(12'(a));
    for (int p = 0; p < 4; p++)
      for (int r = 0; r < 5; r++) port_check(ADDRESS_PULSE + 12'(8 * p + r));
    for (int j = 0; j < 16; j++) port_check(ADDRESS_TAP + 12'(j));
    for (int round = 0; round < 2; round++) begin
      port_write(ADDRESS_CONTROL, random32() & 32'hFFFF_FFFE);
      port_write(ADDRESS_INTERVAL, random32());
      port_write(ADDRESS_INTERVAL, random_between(9, 15));
      port_write(ADDRESS_LOOP_DELAY, random32());
      port_write(ADDRESS_GAIN, random32());
      port_write(ADDRESS_CENTRE, random32());
      port_write(ADDRESS_ID, random32());
      port_write(ADDRESS_UPDATE_CYCLES, random32());
      for (int p = 0; p < 4; p++) begin
        port_write(ADDRESS_PULSE + 12'(8 * p), random32());
        port_write(ADDRESS_PULSE + 12'(8 * p + 1), random32());
        port_write(ADDRESS_PULSE + 12'(8 * p + 2), random32());
        port_write(ADDRESS_PULSE + 12'(8 * p + 3), random32());
        port_write(ADDRESS_PULSE + 12'(8 * p + 4), random32() & 32'hFFFF_FFFE);
      end
      port_write(ADDRESS_PULSE + 12'(8 * 3 + 2), {6'd0, 10'(random_between(513, 1023)), 16'(random32())});
      for (int j = 0; j < 16; j++) port_write(ADDRESS_TAP + 12'(j), random32());
      for (int a = 0; a < 9; a++) port_check(12'(a));
      for (int p = 0; p < 4; p++)
        for (int r = 0; r < 5; r++) port_check(ADDRESS_PULSE + 12'(8 * p + r));
      for (int j = 0; j < 16; j++) port_check(ADDRESS_TAP + 12'(j));
    end

    // unmapped addresses read 0 and ignore writes
    unmapped = '{12'h009, 12'h00F, 12'h015, 12'h017, 12'h01D, 12'h02F, 12'h030, 12'h03F, 12'h050, 12'h0FF,
                 12'h100, 12'h1FF, 12'h800, 12'hABC, 12'hFFF};
    unmapped.push_back(ADDRESS_TAP + 12'(model.taps));
    foreach (unmapped[i]) begin
      port_write(unmapped[i], random32());
      port_check(unmapped[i]);
    end
    for (int a = 0; a < 9; a++) port_check(12'(a));

    // playing setup
    port_write(ADDRESS_CONTROL, 0);
    wait_clear();
    standard_setup(2, 600, 0, 6);
    start_markers(600, 0);
    wait_swap();

    // position written without a commit waits for the next commit
    port_write(ADDRESS_PULSE + 8, 32'h5000_0000);
    wait_markers(2);
    port_write(ADDRESS_PULSE + 3, 32'h6000);
    port_write(ADDRESS_COMMAND, COMMAND_COMMIT_PULSES);
    check_status_bit(STATUS_PULSE_PENDING, 1);
    wait_markers(2);
    check_status_bit(STATUS_PULSE_PENDING, 0);

    // commit twice, shadows written between commit and marker are taken
    port_write(ADDRESS_COMMAND, COMMAND_COMMIT_PULSES);
    port_write(ADDRESS_PULSE + 8 + 1, 32'hFFF0_0000);
    port_write(ADDRESS_COMMAND, COMMAND_COMMIT_PULSES);
    port_write(ADDRESS_PULSE + 8 + 3, 32'hA000);
    port_write(ADDRESS_PULSE + 8 + 2, {6'd0, 10'd40, 7'd0, 9'd64});
    wait_markers(3);

    // filter pending until the next pass, capture pending until the next interval
    port_write(ADDRESS_TAP, 32'h1000);
    port_write(ADDRESS_COMMAND, COMMAND_COMMIT_FILTER | COMMAND_COMMIT_CAPTURE);
    check_status_bit(STATUS_FILTER_PENDING, 1);
    check_status_bit(STATUS_CAPTURE_PENDING, 1);
    publish();
    check_status_bit(STATUS_FILTER_PENDING, 0);
    check_status_bit(STATUS_CAPTURE_PENDING, 1);
    port_write(ADDRESS_CONTROL, 1);
    wait_markers(1);
    check_status_bit(STATUS_CAPTURE_PENDING, 0);
    check_status_bit(STATUS_INTERVAL_RUNNING, 1);

    // memory accesses, swap and publish meet an update pass and wait
    wait_markers(1);
    wait_dsp(80);
    port_check(ADDRESS_DRIVE + 12'd3);
    wait_markers(1);
    wait_dsp(80);
    port_write(ADDRESS_TARGET + 12'd7, 32'd2500);
    wait_markers(1);
    wait_dsp(80);
    port_write(ADDRESS_TABLE + 12'd9, random32());
    port_check(ADDRESS_TABLE + 12'd9);
    wait_markers(1);
    wait_dsp(80);
    port_write(ADDRESS_COMMAND, COMMAND_SWAP);
    wait_markers(1);
    wait_dsp(80);
    port_write(ADDRESS_COMMAND, COMMAND_PUBLISH);
    check_status_bit(STATUS_UPDATE_BUSY, 1);
    wait_markers(2);
    port_check(ADDRESS_STATUS);

    // swap command while a swap is pending gives one swap
    port_write(ADDRESS_CONTROL, 0);
    wait_markers(2);
    wait_pass();
    wait_swap();
    port_write(ADDRESS_COMMAND, COMMAND_SWAP);
    port_write(ADDRESS_COMMAND, COMMAND_SWAP);
    check_status_bit(STATUS_SWAP_PENDING, 1);
    wait_markers(2);
    check_status_bit(STATUS_SWAP_PENDING, 0);
    port_check(ADDRESS_TABLE + 12'd9);

    // publish while an interval runs: the interval that ends during it is an overrun
    wait_clear();
    port_write(ADDRESS_CONTROL, 1);
    wait_markers(2);
    wait_pass();
    port_write(ADDRESS_COMMAND, COMMAND_PUBLISH);
    port_sync();
    marker_due = model.cycle + 150;
    wait_markers(1);
    check_status_bit(STATUS_OVERRUN, 1);
    wait_markers(4);

    // STATUS write one to clear, and the set event that wins in its own cycle
    port_write(ADDRESS_STATUS, 32'h0000_0002);
    check_status_bit(STATUS_OVERRUN, 1);
    port_write(ADDRESS_STATUS, 32'h0000_0001);
    check_status_bit(STATUS_OVERRUN, 0);
    port_sync();
    frequency = 32'h007F_F000;
    gap_mode = GAP_ALWAYS;
    wait_markers(2);
    check_status_bit(STATUS_ADC_GAP, 1);
    port_write(ADDRESS_STATUS, 32'h0000_0002);
    check_status_bit(STATUS_ADC_GAP, 1);
    port_sync();
    gap_mode = GAP_NONE;
    frequency = 32'((64'd1 << 32) / 64'd600);
    port_write(ADDRESS_CONTROL, 0);
    wait_markers(3);
    wait_pass();
    wait_clear();
    wait_dsp(100);
    port_write(ADDRESS_STATUS, 32'h0000_0003);
    port_check(ADDRESS_STATUS);
    marker_enable = 0;
    read_memories(0, 129, 8);
    port_sync();
    if (waited_transfers < 5) fail($sformatf("only %0d transfers met a pass", waited_transfers));
  endtask

  // RESETS
  task automatic resets_registers();
    set_filter(model.taps / 2, 0, 4506, 3686, 3072);
    publish();
    for (int p = 0; p < 2; p++)
      set_pulse(p, 32'(p) << 30, p == 0 ? 32'd0 : 32'h0001_0000, 64 * p, 64, 32'h8000, 1, 1);
    port_write(ADDRESS_INTERVAL, 2);
    port_write(ADDRESS_LOOP_DELAY, 8);
    port_write(ADDRESS_COMMAND, COMMAND_COMMIT_PULSES | COMMAND_COMMIT_CAPTURE);
    port_write(ADDRESS_CONTROL, 1);
  endtask

  function automatic void reload_if_cut();
    bit cut;
    cut = 0;
    for (int i = 0; i < 129; i++) if (!model.drive_known[i]) cut = 1;
    if (cut) load_drive_and_target(0, 129, 2);
  endfunction

  // A transfer raised in cfg cycle 0 and cut by rst_cfg_n from cycle `cut`, then an access
  // in the first cycle after the reset.
  task automatic cut_by_cfg_reset(input bit write, input bit [11:0] address, input bit [31:0] data, input int cut,
                                  input bit hold_request);
    port_sync();
    marker_hold++;
    wait_dsp(2);
    while (model.cycle - last_marker_cycle < 64) @(posedge clk_dsp);
    @(negedge clk_cfg);
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1;
    acknowledge_allowed = 1;
    for (int i = 0; i < cut; i++) begin
      @(posedge clk_cfg);
      @(negedge clk_cfg);
      if (!acknowledge_allowed) cfg_req = 0;
    end
    rst_cfg_n = 0;
    if (!hold_request) cfg_req = 0;
    repeat (3) begin
      @(posedge clk_cfg);
      @(negedge clk_cfg);
      cfg_req = 0;
    end
    @(posedge clk_cfg);
    cfg_release_at_request = 1;

    if (write) begin
      either_active = 1;
      either_value = data;
      port_check(address);
      wait_dsp(100);
      port_check(address);
    end else begin
      port_check(ADDRESS_CENTRE);
    end
    port_sync();
    marker_hold--;
  endtask

  // A write of CENTRE raised in cfg cycle 0 and met by rst_dsp_n from cfg cycle `cut`. With a
  // negative cut the DSP side is already in reset when the request rises.
  task automatic meet_dsp_reset(input bit [31:0] data, input int cut, input int length);
    int waited;
    port_sync();
    marker_hold++;
    wait_dsp(2);
    while (model.cycle - last_marker_cycle < 64 || model.pass_kind != PASS_NONE) @(posedge clk_dsp);
    if (cut < 0) begin
      fork
        pulse_dsp_reset(length);
      join_none
      while (!dsp_in_reset) @(posedge clk_dsp);
    end
    @(negedge clk_cfg);
    cfg_write = 1;
    cfg_addr = ADDRESS_CENTRE;
    cfg_wdata = data;
    cfg_req = 1;
    acknowledge_allowed = 1;
    fork
      begin
        if (cut >= 0) begin
          repeat (cut) @(negedge clk_cfg);
          pulse_dsp_reset(length);
        end
      end
      begin
        waited = 0;
        do begin
          @(posedge clk_cfg);
          waited++;
          if (waited > 400) begin
            fail("no cfg_ack for a transfer that met rst_dsp_n");
            finish_run();
          end
        end while (cfg_ack !== 1'b1);
        if (cut < 0 && (dsp_in_reset || model.run_length == 0))
          fail("a transfer raised during rst_dsp_n was acknowledged before the DSP side left reset");
        @(negedge clk_cfg);
        cfg_req = 0;
      end
    join
    wait_out_of_reset();

    // executed after the reset, or before it with its acknowledge already on the way
    if (cut >= 0) begin
      either_active = 1;
      either_value = data;
    end else begin
      model.write_register(ADDRESS_CENTRE, data, model.cycle, model.cycle);
    end
    port_check(ADDRESS_CENTRE);
    port_sync();
    marker_hold--;
  endtask

  // Every register that reads back a setting, against the model.
  function automatic void check_registers();
    for (int a = 1; a < 9; a++) if (a != 3 && a != 4) port_check(12'(a));
    for (int p = 0; p < 4; p++)
      for (int r = 0; r < 5; r++) port_check(ADDRESS_PULSE + 12'(8 * p + r));
    for (int j = 0; j < model.taps; j++) port_check(ADDRESS_TAP + 12'(j));
  endfunction

  // A read met by rst_dsp_n, at its minimum length, from clk_dsp cycle `cut` after its request
  // on. The DSP side can replay the read only after it has left reset and waited
  // 8 cycles, so an earlier cfg_ack is the one of the read before the reset and must carry its
  // data. A later one is the replay on the reset state.
  task automatic read_meets_dsp_reset(input bit [11:0] address, input int cut, inout int in_flight,
                                      inout int replayed);
    logic [31:0] rdata;
    bit [31:0] pre_reset;
    bit [31:0] post_reset;
    bit known;
    longint acknowledge_cycle;
    int waited;
    port_sync();
    marker_hold++;
    wait_dsp(2);
    while (model.cycle - last_marker_cycle < 64 || model.pass_kind != PASS_NONE) @(posedge clk_dsp);
    pre_reset = model.read_register(address, known);
    if (!known) fail($sformatf("bench: %03h is not known before the reset", address));
    @(negedge clk_cfg);
    cfg_write = 0;
    cfg_addr = address;
    cfg_wdata = random32();
    cfg_req = 1;
    acknowledge_allowed = 1;
    transfer_open = 1;
    fork
      begin
        repeat (cut) @(negedge clk_dsp);
        rst_dsp_n = 0;
        repeat (4) @(negedge clk_dsp);
        rst_dsp_n = 1;
      end
      begin
        waited = 0;
        do begin
          @(posedge clk_cfg);
          waited++;
          if (waited > 400) begin
            fail($sformatf("no cfg_ack for the read of %03h met by rst_dsp_n", address));
            finish_run();
          end
        end while (cfg_ack !== 1'b1);
        rdata = cfg_rdata;
        acknowledge_cycle = model.cycle;
        @(negedge clk_cfg);
        cfg_req = 0;
        transfer_open = 0;
      end
    join
    wait_out_of_reset();
    post_reset = model.read_register(address, known);

    if (acknowledge_cycle < dsp_reset_last + 8) begin
      if (acknowledge_cycle > dsp_reset_first) in_flight++;
      if (rdata !== pre_reset)
        fail($sformatf("read of %03h met by rst_dsp_n %0d cycles after its request: cfg_ack in cycle %0d, %0d cycles before a replay is possible, carries %h, expected %h read before the reset",
                       address, cut, acknowledge_cycle, dsp_reset_last + 8 - acknowledge_cycle, rdata, pre_reset));
    end else begin
      replayed++;
      if (rdata !== post_reset)
        fail($sformatf("read of %03h met by rst_dsp_n %0d cycles after its request, replayed: cfg_ack in cycle %0d carries %h, expected %h of the reset state",
                       address, cut, acknowledge_cycle, rdata, post_reset));
    end
    marker_hold--;
  endtask

  // A running update cut by rst_dsp_n `offset` cycles after its first bank read, with the pass
  // writing table `table_written`. Every drive entry and every entry of that table is then read
  // back, with no load in between, and must be as before the pass or as the pass writes it.
  task automatic cut_update(input int offset, input bit table_written, input int length);
    int written;
    int kept;
    int first;
    port_sync();
    first = model.updates;
    while (!(model.pass_kind == PASS_UPDATE && model.active_table != table_written && model.updates >= first + 3 &&
             model.cycle >= model.pass_start + offset - 1 - RESET_EDGES))
      @(posedge clk_dsp);
    model.cut_passes = 0;
    pulse_dsp_reset(length);
    port_check(ADDRESS_STATUS);
    wait_out_of_reset();
    if (model.cut_passes != 1) fail("bench: the reset did not meet a pass");
    if (model.unknown_entries(table_written) != 0)
      fail($sformatf("bench: %0d entries were unknown before the cut", model.unknown_entries(table_written)));

    // after rst_dsp_n table 0 is active, so table 0 is read once a swap has made it idle
    if (table_written == 0) begin
      port_write(ADDRESS_COMMAND, COMMAND_SWAP);
      wait_swap();
    end
    written = cut_entries_written;
    kept = cut_entries_kept;
    for (int i = 0; i < 512; i++) port_check(ADDRESS_DRIVE + 12'(i));
    for (int i = 0; i < 512; i++) port_check(ADDRESS_TABLE + 12'(i));
    port_sync();
    $display("rst_dsp_n %0d cycles into an update writing table %0d: %0d entries as written by it, %0d as before it",
             offset, table_written, cut_entries_written - written, cut_entries_kept - kept);
    if (offset > 40 && offset < 500 && (cut_entries_written == written || cut_entries_kept == kept))
      fail($sformatf("rst_dsp_n %0d cycles into the update left no entry of one of the two kinds", offset));
  endtask

  // One captured pulse over the whole table, so every bin is crossed and corrected each turn.
  task automatic cut_setup();
    wait_clear();
    set_filter(model.taps / 2, 1500, 6000, -900, 2500);
    set_pulse(0, 32'h0000_0000, 32'h0000_0000, 0, 512, 32'h7000, 1, 1);
    for (int p = 1; p < 4; p++) port_write(ADDRESS_PULSE + 12'(8 * p + 4), 0);
    port_write(ADDRESS_INTERVAL, 0);
    port_write(ADDRESS_LOOP_DELAY, random_between(0, 31));
    port_write(ADDRESS_COMMAND, COMMAND_COMMIT_PULSES | COMMAND_COMMIT_CAPTURE);
    port_write(ADDRESS_CONTROL, 1);
  endtask

  task automatic test_resets();
    int length;
    logic [31:0] rdata;
    int cut_offsets [5] = '{-8, 21, 180, 377, 527};
    bit [11:0] read_addresses [2] = '{ADDRESS_GAIN, ADDRESS_DRIVE + 12'd77};
    power_up(4, 4);
    wait_clear();
    frequency = 32'((64'd1 << 32) / 64'd600);
    load_drive_and_target(0, 129, 2);
    resets_registers();
    adc_mode = ADC_LOOP;
    start_markers(600, 40);
    wait_markers(4);

    // transfer length without waits
    port_read(ADDRESS_GAIN, rdata);
    length = transfer_cycles_last;
    $display("a transfer takes %0d clk_cfg cycles", length);

    // rst_cfg_n alone, cutting a transfer in each of its cycles
    for (int cut = 0; cut <= length + 1; cut++) begin
      cut_by_cfg_reset(1, ADDRESS_GAIN, 32'(100 + cut), cut, cut[0]);
      check_registers();
      cut_by_cfg_reset(0, ADDRESS_LOOP_DELAY, 0, cut, !cut[0]);
      cut_by_cfg_reset(1, ADDRESS_PULSE + 12'd8, 32'h0123_4567 * 32'(cut + 1), cut, !cut[0]);
      check_registers();
    end
    wait_markers(3);

    // rst_cfg_n cutting a table write that waits for an update pass
    for (int cut = 1; cut <= 3; cut += 2) begin
      port_sync();
      while (!(model.pass_kind == PASS_UPDATE && model.cycle > model.pass_busy_from + 80 &&
               model.cycle < model.pass_busy_from + 200))
        @(posedge clk_dsp);
      cut_by_cfg_reset(1, ADDRESS_TABLE + 12'd17, random32(), cut, cut == 3);
    end
    wait_markers(2);

    // rst_dsp_n alone in mid-traffic, meeting a transfer in each of its cycles
    for (int cut = -1; cut <= length + 1; cut++) begin
      meet_dsp_reset(32'(cut + 7), cut, cut <= 0 ? 4 : random_between(4, 12));
      wait_clear();
      reload_if_cut();
      resets_registers();
      wait_markers(2);
    end

    // rst_dsp_n at its minimum length, and a write in the first clk_cfg cycle after it
    for (int round = 0; round < 2; round++) begin
      port_sync();
      while (model.pass_kind != PASS_NONE) @(posedge clk_dsp);
      pulse_dsp_reset(4);
      port_check(ADDRESS_GAIN);
      port_write(ADDRESS_GAIN, 32'(1000 + round));
      port_check(ADDRESS_GAIN);
      wait_clear();
      resets_registers();
      wait_markers(2);
    end

    // rst_dsp_n at points of an update pass, from the start delay to the last table write
    port_sync();
    turn_jitter = 0;
    for (int i = 0; i < 512; i++) begin
      port_write(ADDRESS_DRIVE + 12'(i), 32'(signed_field(random32(), 21)));
      port_write(ADDRESS_TARGET + 12'(i), 32'(signed_field(random32(), 13)));
    end
    cut_setup();
    foreach (cut_offsets[n]) begin
      cut_update(cut_offsets[n], n[0], n == 2 ? 9 : 4);
      cut_setup();
    end
    for (int i = 0; i < 512; i += 3) port_check(ADDRESS_TARGET + 12'(i));
    port_write(ADDRESS_CONTROL, 0);
    wait_markers(2);
    wait_pass();
    wait_clear();
    load_drive_and_target(0, 129, 2);
    resets_registers();
    turn_jitter = 40;
    wait_markers(3);

    // rst_dsp_n meeting a read in each clk_dsp cycle of its transfer, a register and a memory word
    port_write(ADDRESS_DRIVE + 12'd77, 32'h0055_AA33);
    foreach (read_addresses[n]) begin
      int in_flight;
      int replayed;
      in_flight = 0;
      replayed = 0;
      for (int cut = 0; cut <= 28; cut++) begin
        port_write(ADDRESS_GAIN, 32'(12'h5A0 + cut));
        read_meets_dsp_reset(read_addresses[n], cut, in_flight, replayed);
      end
      $display("reads of %03h met by rst_dsp_n: %0d acknowledged on their way into the reset, %0d replayed",
               read_addresses[n], in_flight, replayed);
      if (in_flight == 0 || replayed == 0)
        fail($sformatf("reads of %03h: %0d with the acknowledge on its way, %0d replayed", read_addresses[n],
                       in_flight, replayed));
    end
    wait_clear();
    resets_registers();
    wait_markers(3);

    // test mode: each pin resets its side directly, alone and then both together
    for (int round = 0; round < 2; round++) begin
      port_check(ADDRESS_ID);
      port_sync();
      @(negedge clk_dsp);
      test_mode = 1;
      wait_dsp(random_between(20, 300));
      if (round == 0) begin
        pulse_dsp_reset(4);
        port_check(ADDRESS_STATUS);
        port_check(ADDRESS_GAIN);
        wait_cfg(random_below(4));
        pulse_cfg_reset(4);
      end else begin
        fork
          begin
            wait_dsp(random_below(12));
            pulse_dsp_reset(4);
          end
          begin
            wait_cfg(random_below(3));
            pulse_cfg_reset(4);
          end
        join
      end
      port_check(ADDRESS_ID);
      port_check(ADDRESS_STATUS);
      wait_out_of_reset();
      wait_clear();
      reload_if_cut();
      resets_registers();
      wait_markers(2);
      @(negedge clk_dsp);
      test_mode = 0;
    end

    // both at their minimum length, from random points of each clock
    for (int round = 0; round < 3; round++) begin
      wait_dsp(random_between(50, 500));
      fork
        begin
          wait_dsp(random_below(12));
          pulse_dsp_reset(4);
        end
        begin
          wait_cfg(random_below(3));
          pulse_cfg_reset(4);
        end
      join
      wait_out_of_reset();
      port_check(ADDRESS_STATUS);
      wait_clear();
      reload_if_cut();
      resets_registers();
      wait_markers(3);
    end
    marker_enable = 0;
    wait_pass();
    read_memories(0, 65, 8);
  endtask

  // GENERATED CASES
  // A missing or short file leaves the marker bit 32 set, so it cannot pass unnoticed.
  task automatic load_case(input string name, input int count);
    for (int i = 0; i < 2048; i++) case_words[i] = {1'b1, 32'hDEAD_BEEF};
    $readmemh({"tests/cases/", name, ".hex"}, case_words);
    for (int i = 0; i < count; i++)
      if (case_words[i][32] !== 1'b0) begin
        fail($sformatf("case file tests/cases/%s.hex is missing or has fewer than %0d words", name, count));
        finish_run();
      end
  endtask

  // The update arithmetic of the reference model against the cases of the Python model.
  task automatic check_arith_case(input string name);
    reference_model scratch;
    int k;
    int mismatches;
    scratch = new();
    scratch.taps = model.taps;
    load_case({name, "_bank"}, 512);
    for (int b = 0; b < 512; b++) begin
      scratch.bank_sum[0][b] = case_words[b][21:0];
      scratch.bank_count[0][b] = case_words[b][30:22];
    end
    load_case({name, "_target"}, 512);
    for (int b = 0; b < 512; b++) begin
      scratch.target_word[b] = case_words[b][15:0];
      scratch.target_known[b] = 1;
    end
    load_case({name, "_drive"}, 512);
    for (int b = 0; b < 512; b++) begin
      scratch.drive_word[b] = case_words[b][23:0];
      scratch.drive_known[b] = 1;
    end
    load_case({name, "_taps"}, 16);
    for (int j = 0; j < 16; j++) scratch.tap[j] = j < model.taps ? case_words[j][13:0] : 14'd0;
    load_case({name, "_settings"}, 3);
    scratch.gain = case_words[0][11:0];
    scratch.centre = case_words[1][8:0];
    k = int'(case_words[2][3:0]);
    scratch.pass_kind = PASS_UPDATE;
    scratch.pass_bank = 0;
    scratch.pass_k = k;
    scratch.active_table = 0;
    scratch.compute_pass();
    load_case($sformatf("%s_expect_taps%02d", name, model.taps), 1024);
    mismatches = 0;
    for (int i = 0; i < 512; i++) begin
      if (case_words[i][31:0] !== 32'(signed_field(scratch.drive_word[i], 24))) mismatches++;
      if (case_words[512 + i][31:0] !== scratch.table_word[1][i]) mismatches++;
      if (mismatches == 1 && (case_words[i][31:0] !== 32'(signed_field(scratch.drive_word[i], 24)) ||
                              case_words[512 + i][31:0] !== scratch.table_word[1][i]))
        $display("case %s entry %0d: drive %h table %h, the reference model gives %h and %h", name, i,
                 case_words[i][31:0], case_words[512 + i][31:0], 32'(signed_field(scratch.drive_word[i], 24)),
                 scratch.table_word[1][i]);
    end
    if (mismatches != 0) fail($sformatf("case %s: %0d words differ between the two models", name, mismatches));
  endtask

  // A playback case at the pins: table into the idle table, the 20 pulse registers, commit and
  // swap, then one vector per cycle with the marker on vector 0.
  task automatic play_case(input string name);
    load_case({name, "_table"}, 512);
    for (int i = 0; i < 512; i++) port_write(ADDRESS_TABLE + 12'(i), case_words[i][31:0]);
    load_case({name, "_pulses"}, 20);
    for (int p = 0; p < 4; p++)
      for (int r = 0; r < 5; r++) port_write(ADDRESS_PULSE + 12'(8 * p + r), case_words[5 * p + r][31:0]);
    port_write(ADDRESS_COMMAND, COMMAND_COMMIT_PULSES | COMMAND_SWAP);
    load_case({name, "_phases"}, 2048);
    for (int n = 0; n < 2048; n++) script_phase[n] = case_words[n][31:0];
    load_case({name, "_samples"}, 2048);
    for (int n = 0; n < 2048; n++) case_samples[n] = case_words[n][15:0];
    port_sync();
    marker_enable = 0;
    wait_dsp(8);
    script_vector = 0;
    script_start = 0;
    script_active = 1;
    wait_dsp(2048 + 20);
    script_start = 0;
  endtask

  // ARITHMETIC LIMITS
  task automatic test_arith();
    int k;
    power_up(10, 6);
    wait_clear();

    // generated cases: update arithmetic of both models, and playback at the pins
    check_arith_case("arith_k0");
    check_arith_case("arith_k4");
    check_arith_case("arith_k8");
    play_case("playback_a");
    play_case("playback_b");
    if (case_checked != 2 * 2048) fail($sformatf("%0d playback vectors were checked", case_checked));
    frequency = 32'((64'd1 << 32) / 64'd650);

    // extreme table entries and amplitude: interpolation and amplitude saturation
    for (int i = 0; i < 512; i++) begin
      bit [15:0] first;
      bit [15:0] second;
      case (i % 4)
        0: begin first = 16'h7FFF; second = 16'h8000; end
        1: begin first = 16'h8000; second = 16'h7FFF; end
        2: begin first = 16'(random32()); second = 16'h7FFF; end
        default: begin first = 16'(random32()); second = 16'(random32()); end
      endcase
      port_write(ADDRESS_TABLE + 12'(i), {second, first});
    end
    port_write(ADDRESS_COMMAND, COMMAND_SWAP);
    set_pulse(0, 32'h0000_0000, 32'h0123_4567, 0, 128, 32'hFFFF, 1, 0);
    set_pulse(1, 32'h4000_0000, 32'hFEDC_BA98, 128, 128, 32'h8001, 1, 0);
    set_pulse(2, 32'h8000_0000, 32'h0000_0100, 256, 256, 32'h0001, 1, 0);
    set_pulse(3, 32'hC000_0000, 32'h0000_0000, 384, 512, 32'h7FFF, 1, 0);
    port_write(ADDRESS_COMMAND, COMMAND_COMMIT_PULSES);
    start_markers(650, 0);
    wait_markers(6);

    // drive near both rails, extreme taps and gain, targets that saturate the error
    for (int i = 0; i < 512; i++) begin
      int drive;
      case (i % 3)
        0: drive = 32'h007F_FF00 - random_below(4096);
        1: drive = -32'sh0080_0000 + random_below(4096);
        default: drive = int'(signed_field(random32(), 24));
      endcase
      port_write(ADDRESS_DRIVE + 12'(i), 32'(drive));
      port_write(ADDRESS_TARGET + 12'(i), i % 2 ? 32'h0000_7FFF : 32'hFFFF_8000);
    end
    for (int j = 0; j < model.taps; j++)
      port_write(ADDRESS_TAP + 12'(j), j % 2 ? 32'h2000 : 32'h1FFF);
    port_write(ADDRESS_GAIN, 32'hFFF);
    port_write(ADDRESS_CENTRE, 32'd511);
    port_write(ADDRESS_COMMAND, COMMAND_COMMIT_FILTER | COMMAND_PUBLISH);
    wait_pass();
    wait_swap();
    read_memories(0, 512, 37);

    // captured pulses over moving windows, with k = 2 so edge bins miss samples
    for (int round = 0; round < 2; round++) begin
      k = round == 0 ? 2 : 0;
      set_pulse(0, 32'h0000_0000, 32'h0100_0000, 0, 160, 32'hFFFF, 1, 1);
      set_pulse(1, 32'h6000_0000, 32'hFF80_0000, 200, 150, 32'h8000, 1, 1);
      set_pulse(2, 32'hA000_0000, 32'h0000_0000, 360, 100, 32'h4000, 1, 0);
      set_pulse(3, 32'hA000_0000, 32'h0000_0000, 360, 100, 32'h4000, 1, 1);
      port_write(ADDRESS_INTERVAL, k);
      port_write(ADDRESS_LOOP_DELAY, random_between(0, 31));
      port_write(ADDRESS_COMMAND, COMMAND_COMMIT_PULSES | COMMAND_COMMIT_CAPTURE);
      adc_mode = ADC_CONSTANT;
      adc_constant = round == 0 ? -8192 : 8191;
      port_write(ADDRESS_CONTROL, 1);
      wait_markers(k == 2 ? 14 : 6);
      port_write(ADDRESS_CONTROL, 0);
      wait_markers(2);
      wait_pass();
      wait_clear();
      read_memories(random_below(40), 512, 41);
      adc_mode = ADC_RANDOM;
      for (int j = 0; j < model.taps; j++)
        port_write(ADDRESS_TAP + 12'(j), j % 3 == 0 ? 32'h2000 : random32());
      port_write(ADDRESS_GAIN, random32());
      port_write(ADDRESS_CENTRE, random32());
      port_write(ADDRESS_COMMAND, COMMAND_COMMIT_FILTER);
    end
    marker_enable = 0;
    port_check(ADDRESS_STATUS);
    uncovered_bins();
  endtask

  // Pulse 0 (entries 0 to 63) is stepped over the first 16 bins of pulse 1 (entries 64 to 127),
  // so bins 64 to 79 get no sample. With a target of 8000, an ADC at 1000, a unity filter and a
  // gain of 0.25, a bin corrected from no samples would gain about 2000 LSB per interval. A
  // disabled pulse and a cleared capture flag follow while the loop runs.
  task automatic uncovered_bins();
    bit [31:0] bin;
    bit [31:0] edge_position;
    int uncovered;
    int updates;
    bit [23:0] drive_kept [128];
    logic [31:0] rdata;
    wait_pass();
    wait_clear();
    frequency = 32'((64'd1 << 32) / 64'd650);
    bin = 32'h0080_0000;
    for (int i = 0; i < 129; i++) begin
      port_write(ADDRESS_TARGET + 12'(i), 32'd8000);
      port_write(ADDRESS_DRIVE + 12'(i), 32'd0);
    end
    set_filter(model.taps / 2, 0, 8191, 0, 1024);
    publish();
    edge_position = 32'h4000_0000;
    set_pulse(0, edge_position - 96 * bin, 16 * bin, 0, 64, 32'h8000, 1, 1);
    set_pulse(1, edge_position, 32'd0, 64, 64, 32'h8000, 1, 1);
    for (int p = 2; p < 4; p++) port_write(ADDRESS_PULSE + 12'(8 * p + 4), 0);
    port_write(ADDRESS_INTERVAL, 0);
    port_write(ADDRESS_LOOP_DELAY, random_between(0, 31));
    port_write(ADDRESS_COMMAND, COMMAND_COMMIT_PULSES | COMMAND_COMMIT_CAPTURE | COMMAND_SWAP);
    start_markers(650, 0);
    wait_markers(4);

    // stop pulse 0 after three steps, 16 bins into pulse 1
    port_write(ADDRESS_PULSE + 12'd1, 32'd0);
    port_write(ADDRESS_COMMAND, COMMAND_COMMIT_PULSES);
    wait_markers(1);
    if (model.position[0] != edge_position - 48 * bin || model.position[1] != edge_position)
      fail($sformatf("bench: pulse positions %h and %h", model.position[0], model.position[1]));
    adc_mode = ADC_CONSTANT;
    adc_constant = 1000;
    port_write(ADDRESS_CONTROL, 1);
    port_sync();
    updates = model.updates;
    wait_markers(7);

    // pulse 1 disabled while the loop runs: from the next interval on, its bins stay
    port_write(ADDRESS_PULSE + 12'(8 + 4), 32'd0);
    port_write(ADDRESS_COMMAND, COMMAND_COMMIT_PULSES);
    wait_markers(1);
    wait_pass();
    for (int i = 0; i < 128; i++) drive_kept[i] = model.drive_word[i];
    wait_markers(4);

    // pulse 1 back, pulse 0 still over its first 16 bins but not captured
    port_write(ADDRESS_PULSE + 12'(8 + 4), 32'd3);
    port_write(ADDRESS_PULSE + 12'd4, 32'd1);
    port_write(ADDRESS_COMMAND, COMMAND_COMMIT_PULSES);
    wait_markers(1);
    wait_pass();
    for (int i = 64; i < 128; i++)
      if (model.drive_word[i] != drive_kept[i])
        fail($sformatf("bench: drive %0d moved while its pulse was disabled", i));
    for (int i = 0; i < 128; i++) drive_kept[i] = model.drive_word[i];
    wait_markers(4);
    port_write(ADDRESS_CONTROL, 0);
    wait_markers(2);
    marker_enable = 0;
    wait_pass();
    wait_clear();
    for (int i = 0; i < 64; i++)
      if (model.drive_word[i] != drive_kept[i])
        fail($sformatf("bench: drive %0d moved while its capture flag was clear", i));

    // bins 64 to 79 never got a sample, so their drive is still 0, and the others are not
    read_memories(0, 129, 1);
    uncovered = 0;
    for (int i = 0; i < 128; i++) begin
      port_read(ADDRESS_DRIVE + 12'(i), rdata);
      if (i >= 64 && i < 80 && rdata === 32'd0) uncovered++;
      if ((i >= 64 && i < 80) != (rdata === 32'd0))
        fail($sformatf("drive %0d reads %h after the intervals, expected %s", i, rdata,
                       i >= 64 && i < 80 ? "0 (no sample)" : "a correction"));
    end
    $display("bins 64 to 79: %0d of 16 still at drive 0 after %0d updates, drive 80 at %0d", uncovered,
             model.updates - updates, int'(signed_field(model.drive_word[80], 24)));
  endtask

  // MARKERS
  task automatic test_marker();
    int step;
    power_up(10, 6);
    wait_clear();

    // realignment at irregular turn lengths, windows across the turn start
    frequency = 32'h0123_4567;
    load_drive_and_target(0, 512, 3);
    set_filter(0, 0, 8191, 0, 4095);
    publish();
    set_pulse(0, 32'hF000_0000, 32'h0000_0000, 500, 40, 32'h8000, 1, 0);
    set_pulse(1, 32'h2000_0000, 32'h0200_0000, 100, 60, 32'h9000, 1, 0);
    set_pulse(2, 32'h5000_0000, 32'hFD00_0000, 200, 30, 32'h6000, 1, 0);
    set_pulse(3, 32'h0000_0000, 32'h0000_0000, 0, 512, 32'h1000, 1, 0);
    port_write(ADDRESS_COMMAND, COMMAND_COMMIT_PULSES);
    for (int i = 0; i < 60; i++) turn_queue.push_back(random_between(2, 400));
    start_markers(300, 0);
    while (turn_queue.size() > 0) @(posedge clk_dsp);
    wait_markers(2);

    // swap at a marker, positive and negative increments
    port_write(ADDRESS_DRIVE + 12'd3, 32'h0012_3400);
    publish();
    wait_swap();
    set_pulse(1, 32'h2000_0000, 32'h7000_0000, 100, 60, 32'h9000, 1, 0);
    set_pulse(2, 32'h5000_0000, 32'h9000_0000, 200, 30, 32'h6000, 1, 0);
    port_write(ADDRESS_COMMAND, COMMAND_COMMIT_PULSES);
    wait_markers(8);

    // same-bin repeats at every distance: one captured pulse over the whole table at
    // about one bin per cycle, stepped back by 300 bins at each marker, so a turn of
    // 301 + r cycles crosses its last r + 1 bins again r + 1 cycles later
    marker_enable = 0;
    wait_dsp(50);
    frequency = 32'h007F_FC00;
    set_pulse(0, 32'h0040_0000, -(32'd300 << 23), 0, 512, 32'h8000, 1, 1);
    for (int p = 1; p < 4; p++) port_write(ADDRESS_PULSE + 12'(8 * p + 4), 0);
    port_write(ADDRESS_INTERVAL, 1);
    port_write(ADDRESS_LOOP_DELAY, random_between(0, 31));
    port_write(ADDRESS_COMMAND, COMMAND_COMMIT_PULSES | COMMAND_COMMIT_CAPTURE);
    port_write(ADDRESS_CONTROL, 1);
    adc_mode = ADC_RANDOM;
    for (int i = 0; i < 56; i++) begin
      step = (i / 2) % 14;
      turn_queue.push_back(301 + step);
    end
    start_markers(320, 0);
    while (turn_queue.size() > 0) @(posedge clk_dsp);
    port_write(ADDRESS_CONTROL, 0);
    wait_markers(2);
    marker_enable = 0;
    wait_pass();
    wait_clear();
    read_memories(random_below(16), 512, 17);
    for (int d = 2; d <= 12; d++)
      if (model.same_bank_repeats[d] == 0 || model.other_bank_repeats[d] == 0)
        fail($sformatf("no repeat of a bin at distance %0d in one bank and across banks", d));
    short_turns();
  endtask

  // Turns of 600.4 cycles on average, with markers 600, 601, 600, 601 and 600 cycles apart. A
  // captured 64-bin pulse at 448/512 ends at the marker, and its last bin is crossed only in the
  // 601-cycle turns. At k = 0 that bin is corrected after those turns alone, and at k = 1 never.
  // With a target of 2000, the ADC at 500, a unity filter and a gain of 1/256, each correction
  // adds exactly 1500 to the drive.
  task automatic short_turns();
    int first;
    int updates;
    int long_turns;
    bit [31:0] start_words [2];
    bit [31:0] end_words [2];
    first = 256;
    wait_pass();
    wait_clear();
    frequency = 32'((64'd5 << 32) / 64'd3002);
    for (int i = first; i < first + 65; i++) begin
      port_write(ADDRESS_TARGET + 12'(i), 32'd2000);
      port_write(ADDRESS_DRIVE + 12'(i), 32'd256000);
    end
    set_filter(model.taps / 2, 0, 8191, 0, 16);
    publish();
    set_pulse(0, 32'hE000_0000, 32'd0, first, 64, 32'h8000, 1, 1);
    for (int p = 1; p < 4; p++) port_write(ADDRESS_PULSE + 12'(8 * p + 4), 0);
    port_write(ADDRESS_LOOP_DELAY, random_between(0, 31));
    adc_mode = ADC_CONSTANT;
    adc_constant = 500;
    for (int k = 0; k < 2; k++) begin
      port_write(ADDRESS_INTERVAL, k);
      port_write(ADDRESS_COMMAND, COMMAND_COMMIT_PULSES | COMMAND_COMMIT_CAPTURE | (k == 0 ? COMMAND_SWAP : 0));
      port_read(ADDRESS_DRIVE + 12'(first + 62), start_words[0]);
      port_read(ADDRESS_DRIVE + 12'(first + 63), start_words[1]);
      port_write(ADDRESS_CONTROL, 1);
      port_sync();
      updates = model.updates;

      // no port access while the turns run, so every marker comes exactly on time
      long_turns = 0;
      for (int t = 0; t < 30; t++) begin
        turn_queue.push_back(t % 5 == 1 || t % 5 == 3 ? 601 : 600);
        if (t < 29 && (t % 5 == 1 || t % 5 == 3)) long_turns++;
      end
      marker_strict = 1;
      start_markers(600, 0);
      while (turn_queue.size() > 0) @(posedge clk_dsp);
      marker_strict = 0;

      // the interval of the last turn ends without an update
      port_write(ADDRESS_CONTROL, 0);
      wait_markers(2);
      marker_enable = 0;
      wait_pass();
      wait_clear();
      updates = model.updates - updates;
      if (updates != (k == 0 ? 29 : 14)) fail($sformatf("bench: %0d updates at k = %0d", updates, k));
      read_memories(first, 65, 1);
      port_read(ADDRESS_DRIVE + 12'(first + 62), end_words[0]);
      port_read(ADDRESS_DRIVE + 12'(first + 63), end_words[1]);
      if (end_words[0] - start_words[0] != 32'(1500 * updates))
        fail($sformatf("k = %0d: drive of pulse bin 62 moved by %0d in %0d updates, expected %0d", k,
                       int'(end_words[0] - start_words[0]), updates, 1500 * updates));
      if (end_words[1] - start_words[1] != 32'(k == 0 ? 1500 * long_turns : 0))
        fail($sformatf("k = %0d: drive of pulse bin 63 moved by %0d, expected %0d (%0d turns of 601 cycles)", k,
                       int'(end_words[1] - start_words[1]), k == 0 ? 1500 * long_turns : 0, long_turns));
      $display("turns of 600.4 cycles at k = %0d: pulse bin 62 corrected %0d times, bin 63 %0d times in %0d updates",
               k, int'(end_words[0] - start_words[0]) / 1500, int'(end_words[1] - start_words[1]) / 1500, updates);
    end
  endtask

  // OVERRUN
  task automatic test_overrun();
    power_up(10, 6);
    wait_clear();
    standard_setup(3, 650, 0, 5);
    port_write(ADDRESS_CONTROL, 1);
    adc_mode = ADC_RANDOM;
    start_markers(650, 0);
    wait_markers(4);

    // markers closer than an update
    for (int round = 0; round < 3; round++) begin
      turn_queue.push_back(650);
      turn_queue.push_back(random_between(150, 400));
      turn_queue.push_back(random_between(100, 300));
      turn_queue.push_back(random_between(200, 500));
      while (turn_queue.size() > 0) @(posedge clk_dsp);
      port_check(ADDRESS_STATUS);
      wait_markers(1);
      port_check(ADDRESS_STATUS);
      wait_markers(3);
      port_check(ADDRESS_STATUS);
      port_write(ADDRESS_STATUS, 32'h1);
      port_check(ADDRESS_STATUS);
    end

    // k = 1 with a short second turn, and an overrun against a publish
    port_write(ADDRESS_INTERVAL, 1);
    port_write(ADDRESS_COMMAND, COMMAND_COMMIT_CAPTURE);
    port_write(ADDRESS_CONTROL, 0);
    wait_markers(2);
    wait_pass();
    wait_clear();
    port_write(ADDRESS_CONTROL, 1);
    turn_cycles = 330;
    wait_markers(9);
    port_write(ADDRESS_COMMAND, COMMAND_PUBLISH);
    wait_markers(4);
    port_check(ADDRESS_STATUS);
    port_write(ADDRESS_CONTROL, 0);
    wait_markers(3);
    marker_enable = 0;
    wait_pass();
    wait_clear();
    if (model.overruns < 3) fail($sformatf("only %0d overruns were produced", model.overruns));
    if (model.swaps_during_clear == 0) fail("no swap met a clear pass");
    read_memories(0, 193, 6);
  endtask

  // ADC GAPS AND COMMON WINDOWS
  task automatic test_adcgap();
    power_up(10, 6);
    wait_clear();
    frequency = 32'((64'd1 << 32) / 64'd620);
    load_drive_and_target(0, 257, 2);
    set_filter(model.taps / 2, 1000, 6000, 1000, 2048);
    publish();

    // pulses 0 and 2 share window 0..99, only pulse 2 captures
    set_pulse(0, 32'h0000_0000, 32'h0000_0000, 0, 100, 32'h8000, 1, 0);
    set_pulse(1, 32'h4000_0000, 32'h0002_0000, 128, 100, 32'h8000, 1, 1);
    set_pulse(2, 32'h8000_0000, 32'hFFFE_0000, 0, 100, 32'h7000, 1, 1);
    set_pulse(3, 32'hC000_0000, 32'h0000_0000, 128, 50, 32'h7000, 1, 0);
    port_write(ADDRESS_INTERVAL, 1);
    port_write(ADDRESS_LOOP_DELAY, random_between(1, 31));
    port_write(ADDRESS_COMMAND, COMMAND_COMMIT_PULSES | COMMAND_COMMIT_CAPTURE);
    port_write(ADDRESS_CONTROL, 1);
    adc_mode = ADC_RANDOM;
    start_markers(620, 0);

    // gaps away from crossings set nothing
    gap_mode = GAP_BETWEEN_CROSSINGS;
    gap_percent = 60;
    wait_markers(6);
    check_status_bit(STATUS_ADC_GAP, 0);
    port_sync();

    // gaps at crossings add the last valid sample and set the sticky bit
    gap_mode = GAP_AT_CROSSINGS;
    gap_percent = 30;
    wait_markers(6);
    gap_mode = GAP_NONE;
    wait_dsp(100);
    check_status_bit(STATUS_ADC_GAP, 1);
    port_write(ADDRESS_STATUS, 32'h2);
    check_status_bit(STATUS_ADC_GAP, 0);
    port_sync();

    // random gaps anywhere
    gap_mode = GAP_RANDOM;
    gap_percent = 20;
    wait_markers(6);
    gap_mode = GAP_NONE;
    port_check(ADDRESS_STATUS);
    port_write(ADDRESS_CONTROL, 0);
    wait_markers(2);
    marker_enable = 0;
    wait_pass();
    wait_clear();
    if (model.gap_crossings < 20) fail($sformatf("only %0d crossings met a gap", model.gap_crossings));
    read_memories(0, 257, 5);
  endtask

  // COMMIT GROUPS, ABANDONED INTERVALS AND TAP BITS
  task automatic test_groups();
    int centre;
    int first;
    int x0;
    int updates;
    bit [31:0] step;
    bit [31:0] width;
    bit [31:0] held [2];
    bit [13:0] pattern [16];
    power_up(10, 6);
    wait_clear();
    standard_setup(4, 600, 0, 6);
    start_markers(600, 0);
    wait_swap();
    wait_markers(2);

    // INCREMENT without a pulse commit leaves the stepping alone
    for (int p = 0; p < 4; p++) port_write(ADDRESS_PULSE + 12'(8 * p + 1), p[0] ? 32'h0300_0000 : 32'hFD00_0000);
    wait_markers(4);
    check_status_bit(STATUS_PULSE_PENDING, 0);
    port_write(ADDRESS_COMMAND, COMMAND_COMMIT_PULSES);
    wait_markers(3);

    // Pulses 0 and 1 bound a bucket and move together. INCREMENT 0 and INCREMENT 1 are written
    // with a marker between them and committed once, so both stop at the same marker.
    step = 32'h0100_0000;
    port_write(ADDRESS_PULSE + 12'd1, step);
    port_write(ADDRESS_PULSE + 12'd9, step);
    port_write(ADDRESS_COMMAND, COMMAND_COMMIT_PULSES);
    wait_markers(3);
    width = model.position[1] - model.position[0];
    port_write(ADDRESS_PULSE + 12'd1, 32'd0);
    port_sync();
    held[0] = model.position[0];
    wait_markers(1);
    if (model.position[0] != held[0] + step) fail("bench: an INCREMENT without a commit stopped pulse 0");
    port_write(ADDRESS_PULSE + 12'd9, 32'd0);
    port_write(ADDRESS_COMMAND, COMMAND_COMMIT_PULSES);
    port_sync();
    held[0] = model.position[0];
    held[1] = model.position[1];
    wait_markers(3);
    if (model.position[0] != held[0] || model.position[1] != held[1] || held[1] - held[0] != width)
      fail("bench: the bucket did not stop whole at the commit");

    // POSITION 0 alone is loaded at the commit, while pulse 1 steps on from where it is
    port_write(ADDRESS_PULSE + 12'd1, step);
    port_write(ADDRESS_PULSE + 12'd9, step);
    port_write(ADDRESS_COMMAND, COMMAND_COMMIT_PULSES);
    wait_markers(2);
    port_write(ADDRESS_PULSE, 32'h1800_0000);
    port_write(ADDRESS_COMMAND, COMMAND_COMMIT_PULSES);
    port_sync();
    held[1] = model.position[1];
    wait_markers(1);
    if (model.position[0] != 32'h1800_0000 || model.position[1] != held[1] + step)
      fail("bench: POSITION 0 was not loaded alone");
    wait_markers(3);

    // LOOP_DELAY and INTERVAL without a capture commit leave the running intervals alone
    port_write(ADDRESS_CONTROL, 1);
    wait_markers(3);

    // half the taps before an interval-ending marker and half after the pass has started, with
    // no filter commit: every pass keeps the taps it had
    for (int j = 0; j < model.taps / 2; j++) port_write(ADDRESS_TAP + 12'(j), random32());
    port_sync();
    updates = model.updates;
    wait_markers(1);
    while (model.updates == updates) @(posedge clk_dsp);
    for (int j = model.taps / 2; j < model.taps; j++) port_write(ADDRESS_TAP + 12'(j), random32());
    check_status_bit(STATUS_FILTER_PENDING, 0);
    wait_markers(2);
    port_write(ADDRESS_LOOP_DELAY, 27);
    port_write(ADDRESS_INTERVAL, 1);
    wait_markers(5);
    check_status_bit(STATUS_CAPTURE_PENDING, 0);
    port_write(ADDRESS_CONTROL, 0);
    wait_markers(2);
    wait_pass();
    wait_clear();
    read_memories(0, 129, 4);

    // the whole new tap set at the pass after its commit
    port_write(ADDRESS_COMMAND, COMMAND_COMMIT_CAPTURE | COMMAND_COMMIT_FILTER);
    port_write(ADDRESS_CONTROL, 1);
    wait_markers(5);
    port_write(ADDRESS_CONTROL, 0);
    wait_markers(2);
    wait_pass();
    wait_clear();
    read_memories(0, 129, 4);

    // An interval abandoned while its last crossings are in flight. Pulse 0 plays bins
    // 0 to 15 in the last 20 cycles of each turn at D = 31, so those writes land after the
    // marker, and the clear of that bank must not start before them.
    frequency = 32'((64'd1 << 32) / 64'd650);
    set_pulse(0, 32'hF800_0000, 32'h0000_0000, 0, 16, 32'h8000, 1, 1);
    set_pulse(1, 32'h4000_0000, 32'h0000_0000, 64, 64, 32'h7000, 1, 1);
    port_write(ADDRESS_PULSE + 8 * 2 + 4, 0);
    port_write(ADDRESS_PULSE + 8 * 3 + 4, 0);
    port_write(ADDRESS_INTERVAL, 0);
    port_write(ADDRESS_LOOP_DELAY, 31);
    port_write(ADDRESS_COMMAND, COMMAND_COMMIT_PULSES | COMMAND_COMMIT_CAPTURE);
    start_markers(650, 0);
    wait_markers(2);
    for (int round = 0; round < 2; round++) begin
      port_write(ADDRESS_CONTROL, 1);
      wait_markers(3 + round);
      port_write(ADDRESS_CONTROL, 0);
      wait_markers(1);
      wait_clear();
    end
    port_write(ADDRESS_CONTROL, 1);
    wait_markers(5);
    port_write(ADDRESS_CONTROL, 0);
    wait_markers(2);
    wait_pass();
    wait_clear();
    read_memories(0, 24, 1);
    read_memories(64, 64, 3);

    // Tap impulse responses. Only bin 100 is captured, once per turn, with an error of
    // +-8192, so y over the TAPS bins behind it is exactly +-h[j]. Each random pattern is
    // followed by its complement, so every bit of every tap is seen both set and clear.
    frequency = 32'((64'd1 << 32) / 64'd600);
    adc_mode = ADC_CONSTANT;
    x0 = random_between(-4000, 4000);
    adc_constant = x0;
    start_markers(600, 0);
    for (int round = 0; round < 4; round++) begin
      centre = random_below(512);
      first = (100 - centre - 1) & 511;
      for (int j = 0; j < model.taps; j++) begin
        pattern[j] = round[0] ? ~pattern[j] : 14'(random32());
        port_write(ADDRESS_TAP + 12'(j), 32'(pattern[j]));
      end
      port_write(ADDRESS_GAIN, round < 2 ? 32'd16 : 32'd4095);
      port_write(ADDRESS_CENTRE, 32'(centre));
      port_write(ADDRESS_COMMAND, COMMAND_COMMIT_FILTER);
      port_write(ADDRESS_TARGET + 12'd100, 32'(x0 + (round[1] ? -8192 : 8192)));
      for (int i = 0; i < model.taps + 3; i++) port_write(ADDRESS_DRIVE + 12'((first + i) & 511), 0);
      set_pulse(0, 32'h4000_0000, 32'h0000_0000, 100, 1, 32'h8000, 1, 1);
      set_pulse(1, 32'h8000_0000, 32'h0000_0000, first, model.taps + 2, 32'h7FFF, 1, 0);
      port_write(ADDRESS_COMMAND, COMMAND_COMMIT_PULSES);
      port_write(ADDRESS_CONTROL, 1);
      port_sync();
      updates = model.updates;
      wait_markers(2);
      port_write(ADDRESS_CONTROL, 0);
      wait_markers(2);
      wait_pass();
      wait_clear();
      if (model.updates == updates) fail($sformatf("tap round %0d made no update", round));
      for (int i = 0; i < model.taps + 3; i++) port_check(ADDRESS_DRIVE + 12'((first + i) & 511));
      wait_swap();
      wait_markers(2);
    end
    marker_enable = 0;
    port_check(ADDRESS_STATUS);
  endtask

  // MAIN
  initial begin
    int watchdog_us;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = int'($urandom() % 1000);
    if (!$value$plusargs("period_ns=%f", dsp_period)) dsp_period = 8.333;
    cfg_period = 33.333;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h0000_0100_0000_01B3);
    if (random_state == 0) random_state = 1;
    void'(random32());
    cfg_offset = real'(random_below(33000)) / 1000.0;
    frequency = 32'((64'd1 << 32) / 64'd600);
    turn_cycles = 600;
    adc_mode = ADC_RANDOM;
    gap_mode = GAP_NONE;
    last_marker_cycle = -1000;
    $display("run %s seed %0d, clk_dsp %0.3f ns, clk_cfg %0.3f ns starting at %0.3f ns", test_name, seed,
             dsp_period, cfg_period, cfg_offset);
    clocks_running = 1;

    watchdog_us = 4000;
    fork
      begin
        #(real'(watchdog_us) * 1000.0);
        fail($sformatf("watchdog: run %s did not end within %0d us", test_name, watchdog_us));
        finish_run();
      end
    join_none

    if (test_name != "workload" && test_name != "bringup" && test_name != "registers" && test_name != "resets" &&
        test_name != "arith" && test_name != "marker" && test_name != "overrun" && test_name != "adcgap" &&
        test_name != "groups") begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
  end

  // Each run has its own process, which keeps every one of them small for the compiler.
  initial begin
    wait (clocks_running);
    if (test_name == "workload") begin
      test_workload();
      end_run();
    end
  end

  initial begin
    wait (clocks_running);
    if (test_name == "bringup") begin
      test_bringup();
      end_run();
    end
  end

  initial begin
    wait (clocks_running);
    if (test_name == "registers") begin
      test_registers();
      end_run();
    end
  end

  initial begin
    wait (clocks_running);
    if (test_name == "resets") begin
      test_resets();
      end_run();
    end
  end

  initial begin
    wait (clocks_running);
    if (test_name == "arith") begin
      test_arith();
      end_run();
    end
  end

  initial begin
    wait (clocks_running);
    if (test_name == "marker") begin
      test_marker();
      end_run();
    end
  end

  initial begin
    wait (clocks_running);
    if (test_name == "overrun") begin
      test_overrun();
      end_run();
    end
  end

  initial begin
    wait (clocks_running);
    if (test_name == "adcgap") begin
      test_adcgap();
      end_run();
    end
  end

  initial begin
    wait (clocks_running);
    if (test_name == "groups") begin
      test_groups();
      end_run();
    end
  end

endmodule
