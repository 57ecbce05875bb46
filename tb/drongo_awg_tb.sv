`timescale 1ns / 1ps

// The SRAM models in tb/sram_models.sv report here what each macro was asked to do at its
// last clock edge. The testbench only reads these.
package sram_watch;

  localparam int MACROS = 6;
  localparam int PLAYBACK_TABLE0 = 0;
  localparam int PLAYBACK_TABLE1 = 1;
  localparam int CAPTURE_BANK0 = 2;
  localparam int CAPTURE_BANK1 = 3;
  localparam int DRIVE_MEMORY = 4;
  localparam int TARGET_MEMORY = 5;

  string    names [MACROS] = '{"u_playback_table0", "u_playback_table1", "u_capture_bank0", "u_capture_bank1",
                               "u_drive_memory", "u_target_memory"};
  int       instances [MACROS] = '{default: 0};
  longint   edges [MACROS] = '{default: 0};
  bit       read [MACROS] = '{default: 0};           // the single port, or port A
  bit       write [MACROS] = '{default: 0};          // the single port, or port B
  bit       malformed [MACROS] = '{default: 0};
  bit [8:0] read_address [MACROS] = '{default: 0};
  bit [8:0] write_address [MACROS] = '{default: 0};

  // The instance name differs between the RTL and the flat netlists, but always holds the wrapper's.
  function automatic int place(string path);
    for (int m = 0; m < MACROS; m++)
      for (int c = 0; c + names[m].len() <= path.len(); c++)
        if (path.substr(c, c + names[m].len() - 1) == names[m]) begin
          instances[m]++;
          return m;
        end
    return -1;
  endfunction

  function automatic void single_port(int index, logic enable, logic write_enable, logic read_enable,
                                      logic [8:0] address);
    if (index < 0) return;
    edges[index]++;
    malformed[index] = $isunknown(enable) ||
                       (enable && ($isunknown({write_enable, read_enable, address}) || write_enable == read_enable));
    read[index] = enable === 1'b1 && read_enable === 1'b1 && write_enable === 1'b0;
    write[index] = enable === 1'b1 && write_enable === 1'b1 && read_enable === 1'b0;
    read_address[index] = address;
    write_address[index] = address;
  endfunction

  // Port A only reads and port B only writes, as the wrapper ties them.
  function automatic void two_port(int index, logic a_enable, logic a_write, logic a_read, logic [8:0] a_address,
                                   logic b_enable, logic b_write, logic b_read, logic [8:0] b_address);
    if (index < 0) return;
    edges[index]++;
    malformed[index] = $isunknown({a_enable, b_enable}) ||
                       (a_enable && ($isunknown(a_address) || a_write !== 1'b0 || a_read !== 1'b1)) ||
                       (b_enable && ($isunknown(b_address) || b_write !== 1'b1 || b_read !== 1'b0));
    read[index] = a_enable === 1'b1;
    write[index] = b_enable === 1'b1;
    read_address[index] = a_address;
    write_address[index] = b_address;
  endfunction

endpackage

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
  real       cfg_low_stretch = 0.0;       // added to the next low phase of clk_cfg
  int        pass_number = 0;
  int        pass_total = 1;
  int        pass_seeds [4] = '{default: 0};
  real       pass_cfg_periods [4] = '{default: 0.0};
  realtime   watchdog_deadline = 0.0;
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
  longint    marker_cycles [$];           // markers placed by cycle, in order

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
  bit        transfer_waiting = 0;        // from the request to cfg_ack
  longint    transfer_reset_first = -1;   // clk_dsp cycles of the DSP resets that the transfer met
  longint    transfer_reset_last = -1;
  bit        acknowledge_allowed = 0;
  logic [31:0] held_rdata = 0;
  longint    cfg_cycle = 0;
  int        transfer_cycles_last = 0;
  int        transfer_dsp_cycles_last = 0;
  longint    acknowledge_cycle_last = 0;
  realtime   cfg_ack_rise_time = -1.0;
  int        transfers = 0;
  bit        cfg_release_at_request = 0;
  bit        either_active = 0;
  bit [11:0] either_address = 0;
  bit [31:0] either_value = 0;
  int        either_row = 0;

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
    forever begin
      #(cfg_period / 2.0 + (clk_cfg ? 0.0 : cfg_low_stretch));
      clk_cfg = !clk_cfg;
    end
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
    while (marker_cycles.size() > 0 && marker_cycles[0] < next) begin
      fail($sformatf("bench: a marker for cycle %0d was placed after that cycle", marker_cycles[0]));
      void'(marker_cycles.pop_front());
    end
    if (marker_cycles.size() > 0 && marker_cycles[0] == next) begin
      void'(marker_cycles.pop_front());
      fire = 1;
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
    if (dsp_in_reset && transfer_waiting) begin
      if (transfer_reset_first < 0) transfer_reset_first = model.cycle;
      transfer_reset_last = model.cycle;
    end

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

  // PORT EDGE MODEL
  // The handshake of the interface note (section Register port, Edges of a transfer), followed
  // edge by edge from the pins. Each side samples what the other side held before the edge, as
  // flops do, so that two edges at one instant see each other's old values. Such a tie, or a
  // memory transfer that may wait on a pass, leaves the row of a meeting undecided.
  localparam int ROW_NONE = 0;
  localparam int ROW_BEFORE_EXECUTION = 1;
  localparam int ROW_ACKNOWLEDGE_OPEN = 2;
  localparam int ROW_ACKNOWLEDGE_TAKEN = 3;
  localparam int ROW_CFG_CUT = 4;
  localparam int ROW_UNDECIDED = 5;
  localparam int ROWS = 6;
  localparam int STARTUP_CYCLES = 8;

  string     row_names [ROWS] = '{"no reset", "met before it executed", "executed with its acknowledge not yet seen",
                                  "acknowledge already in the clk_cfg synchronizer", "cut by rst_cfg_n", "undecided"};
  int        row_counts [ROWS] = '{default: 0};
  int        row_once [ROWS] = '{default: 0};       // executions judged at the pins
  int        row_twice [ROWS] = '{default: 0};
  int        row_none [ROWS] = '{default: 0};
  int        meet_rows [ROWS] = '{default: 0};   // rows of one sweep
  int        status_met [ROWS] = '{default: 0};   // STATUS reads that rst_dsp_n met
  int        status_met_before [ROWS] = '{default: 0};
  int        status_met_after [ROWS] = '{default: 0};
  int        status_met_masked [ROWS] = '{default: 0};
  bit [31:0] status_met_masked_bits [ROWS] = '{default: 0};

  bit        edge_sure = 0;
  int        edge_ties = 0;
  int        edge_losses = 0;

  // clk_cfg half
  bit [1:0]  edge_cfg_reset_sync = 0;
  bit        edge_cfg_reset = 1;
  bit        edge_running = 0;
  bit        edge_request = 0;
  bit        edge_request_old = 0;
  realtime   edge_request_time = -1.0;
  bit        edge_seen_low = 0;
  bit [1:0]  edge_ack_sync = 0;
  bit        edge_held_write = 0;
  bit [11:0] edge_held_address = 0;
  bit [31:0] edge_held_data = 0;

  // clk_dsp half
  bit [1:0]  edge_dsp_reset_sync = 0;
  bit        edge_dsp_reset = 1;
  int        edge_startup = 0;
  bit [1:0]  edge_request_sync = 0;
  bit        edge_busy = 0;
  bit        edge_engine_known = 0;    // update_busy before the next edge, where the model knows it
  bit        edge_engine_busy = 0;
  bit        edge_ack = 0;
  bit        edge_ack_old = 0;
  realtime   edge_ack_time = -1.0;
  int        edge_memory_step = 0;
  bit        edge_exec_write = 0;
  bit [11:0] edge_exec_address = 0;
  bit [31:0] edge_exec_data = 0;

  // the transfer whose request is up, from cfg_req rising to its cfg_ack or its cut
  bit        meet_open = 0;
  bit        meet_started = 0;
  realtime   meet_start_time = -1.0;
  realtime   meet_execute_time = -1.0;
  realtime   meet_capture_time = -1.0;
  realtime   meet_finish_time = -1.0;  // the clk_cfg edge that raises cfg_ack
  int        meet_before = 0;          // executions before the DSP reset that met it
  int        meet_after = 0;
  bit        meet_taken = 0;           // acknowledge sampled by the clk_cfg side before that reset
  realtime   meet_entry_time = -1.0;   // the DSP side's clear
  bit        meet_classify = 0;
  int        meet_row = ROW_NONE;
  bit        meet_tie = 0;

  realtime   dsp_edge_time = -1.0;
  realtime   dsp_step = 0.0;
  realtime   cfg_edge_time = -1.0;
  realtime   cfg_step = 0.0;
  realtime   cfg_step_longest = 0.0;

  always @(posedge clk_dsp) begin
    if (dsp_edge_time >= 0.0) dsp_step = $realtime - dsp_edge_time;
    dsp_edge_time = $realtime;
  end

  always @(posedge clk_cfg) begin
    if (cfg_edge_time >= 0.0) cfg_step = $realtime - cfg_edge_time;
    cfg_edge_time = $realtime;
    if (cfg_step > cfg_step_longest) cfg_step_longest = cfg_step;
  end

  always @(posedge cfg_ack) cfg_ack_rise_time = $realtime;

  // Taken between edges, so that the next clk_dsp edge sees the model as it stood after this one.
  always @(negedge clk_dsp) edge_engine_known = model.engine_known(edge_engine_busy);

  function automatic bit edge_engine_transfer(bit write, bit [11:0] address, bit [31:0] data);
    return model.is_memory(address) || (write && address == ADDRESS_COMMAND && data[4:3] != 0);
  endfunction

  function automatic void edge_lose();
    if (edge_sure) edge_losses++;
    edge_sure = 0;
    if (meet_open && meet_row == ROW_NONE) meet_tie = 1;
  endfunction

  function automatic void edge_note_tie();
    edge_ties++;
    if (meet_open && (meet_row == ROW_NONE || meet_classify)) meet_tie = 1;
  endfunction

  // An edge of the other clock at this instant may or may not see the change, since flops of
  // a netlist need not update in the order of the RTL.
  function automatic bit edge_at(input realtime last, input realtime step);
    realtime now;
    now = $realtime;
    return (now - last < 0.0005 && last - now < 0.0005) || (now - last - step < 0.0005 && last + step - now < 0.0005);
  endfunction

  function automatic void edge_set_request(bit value);
    if (value != edge_request) begin
      edge_request_old = edge_request;
      edge_request_time = $realtime;
      edge_request = value;
      if (edge_at(dsp_edge_time, dsp_step)) edge_note_tie();
    end
  endfunction

  function automatic void edge_set_ack(bit value);
    if (value != edge_ack) begin
      edge_ack_old = edge_ack;
      edge_ack_time = $realtime;
      edge_ack = value;
      if (edge_at(cfg_edge_time, cfg_step)) edge_note_tie();
    end
  endfunction

  // A new request raised by the bench.
  function automatic void meet_begin();
    meet_open = 1;
    meet_started = 0;
    meet_start_time = -1.0;
    meet_execute_time = -1.0;
    meet_capture_time = -1.0;
    meet_finish_time = -1.0;
    meet_before = 0;
    meet_after = 0;
    meet_taken = 0;
    meet_classify = 0;
    meet_tie = !edge_sure;
    meet_entry_time = -1.0;
    meet_row = ROW_NONE;
    if (edge_dsp_reset || dsp_in_reset) begin
      meet_row = ROW_BEFORE_EXECUTION;
      meet_entry_time = $realtime;
    end
  endfunction

  // The row of the transfer, once its cfg_ack is seen or its cut has ended.
  function automatic int meet_end();
    meet_open = 0;
    transfer_waiting = 0;
    if (meet_classify) meet_decide();
    if (meet_row != ROW_NONE && meet_row != ROW_CFG_CUT && meet_tie) meet_row = ROW_UNDECIDED;
    row_counts[meet_row]++;
    return meet_row;
  endfunction

  function automatic void meet_decide();
    meet_classify = 0;
    if (meet_row == ROW_CFG_CUT) return;
    if (meet_tie) meet_row = ROW_UNDECIDED;
    else if (meet_before == 0) meet_row = ROW_BEFORE_EXECUTION;
    else if (meet_taken) meet_row = ROW_ACKNOWLEDGE_TAKEN;
    else meet_row = ROW_ACKNOWLEDGE_OPEN;
  endfunction

  // A transfer that executed before the reset and completed must not execute again. With the
  // clocks inside the interface note's bound the model never does so, so this is the bench's
  // own check of its stimulus.
  function automatic void meet_check_model();
    if (meet_row == ROW_ACKNOWLEDGE_TAKEN && meet_after != 0)
      fail($sformatf("bench: at clk_cfg %0.3f ns the hold-off of the interface note does not cover a completed transfer",
                     cfg_period));
    if (meet_row == ROW_BEFORE_EXECUTION && meet_after != 1)
      fail($sformatf("bench: edge model executed a transfer met before it executed %0d times after the reset",
                     meet_after));
  endfunction

  // Once the port is quiet, the model is set to the state of a transfer that has just ended.
  function automatic void edge_resync();
    edge_cfg_reset_sync = 2'b11;
    edge_cfg_reset = 0;
    edge_running = 1;
    edge_request = 0;
    edge_request_time = -1.0;
    edge_seen_low = 0;
    edge_ack_sync = 2'b11;
    edge_dsp_reset_sync = 2'b11;
    edge_dsp_reset = 0;
    edge_startup = STARTUP_CYCLES;
    edge_request_sync = 2'b00;
    edge_busy = 0;
    edge_ack = 0;
    edge_ack_time = -1.0;
    edge_memory_step = 0;
    edge_sure = 1;
  endfunction

  always @(posedge clk_cfg) begin
    bit ack_seen;
    bit start;
    bit finish;
    if (test_mode !== 1'b0) edge_lose();
    if (!edge_sure && cfg_ack === 1'b1 && test_mode === 1'b0 && !dsp_in_reset && !cfg_in_reset && rst_dsp_n === 1'b1 &&
        rst_cfg_n === 1'b1 && model.run_length > 16)
      edge_resync();

    ack_seen = edge_ack;
    if (edge_ack_time == $realtime) begin
      ack_seen = edge_ack_old;
      edge_note_tie();
    end

    start = !edge_cfg_reset && edge_running && !edge_request && cfg_req === 1'b1 && edge_seen_low && !edge_ack_sync[1];
    finish = !edge_cfg_reset && edge_request && edge_ack_sync[1];
    edge_seen_low = (edge_seen_low && !start) || (!edge_request && cfg_req !== 1'b1);
    edge_ack_sync = {edge_ack_sync[0], ack_seen};
    if (finish && meet_open) meet_finish_time = $realtime;
    if (ack_seen && meet_open && meet_started && (meet_entry_time < 0.0 || meet_entry_time == $realtime)) begin
      if (!meet_taken) meet_capture_time = $realtime;
      meet_taken = 1;
    end
    if (start) begin
      edge_held_write = cfg_write === 1'b1;
      edge_held_address = cfg_addr;
      edge_held_data = cfg_wdata;
      if (meet_open && !meet_started) begin
        meet_started = 1;
        meet_start_time = $realtime;
      end
    end
    if (!edge_cfg_reset) begin
      edge_running = 1;
      edge_set_request(start || (edge_request && !finish));
    end

    edge_cfg_reset_sync = {edge_cfg_reset_sync[0], rst_cfg_n === 1'b1};
    if (test_mode === 1'b1 ? rst_cfg_n !== 1'b1 : !edge_cfg_reset_sync[1]) begin
      if (!edge_cfg_reset && meet_open) begin
        meet_row = ROW_CFG_CUT;
        meet_classify = 0;
      end
      edge_cfg_reset = 1;
      edge_running = 0;
      edge_set_request(0);
    end else begin
      edge_cfg_reset = 0;
    end
  end

  always @(posedge clk_dsp) begin
    bit request_seen;
    bit transfer_start;
    bit execute;
    bit memory_read;
    bit engine_hold;
    if (test_mode !== 1'b0) edge_lose();
    if (meet_classify) meet_decide();

    request_seen = edge_request;
    if (edge_request_time == $realtime) begin
      request_seen = edge_request_old;
      edge_note_tie();
    end

    if (!edge_dsp_reset) begin
      // a transfer that waits on update_busy is followed only where the model knows that bit
      engine_hold = 0;
      if (edge_busy && edge_engine_transfer(edge_exec_write, edge_exec_address, edge_exec_data)) begin
        if (edge_engine_known) engine_hold = edge_engine_busy;
        else if (model.pass_kind != PASS_NONE || model.cycle - last_marker_cycle < 8) edge_lose();
      end
      transfer_start = edge_startup == STARTUP_CYCLES && !edge_busy && !edge_ack && edge_memory_step == 0 &&
                       edge_request_sync[1];
      execute = edge_busy && edge_request_sync[1] && !engine_hold;
      memory_read = model.is_memory(edge_exec_address) && !edge_exec_write;
      if (execute && meet_open) begin
        if (meet_entry_time < 0.0) begin
          meet_before++;
          meet_execute_time = $realtime;
        end else begin
          meet_after++;
        end
      end
      if ((execute && !memory_read) || edge_memory_step == 2) edge_set_ack(1);
      else if (!edge_request_sync[1] && edge_memory_step == 0) edge_set_ack(0);
      edge_memory_step = execute && memory_read ? 1 : edge_memory_step == 1 ? 2 : 0;
      if (transfer_start) begin
        edge_busy = 1;
        edge_exec_write = edge_held_write;
        edge_exec_address = edge_held_address;
        edge_exec_data = edge_held_data;
      end else if (execute || !edge_request_sync[1]) begin
        edge_busy = 0;
      end
      if (edge_startup < STARTUP_CYCLES) edge_startup++;
    end
    edge_request_sync = {edge_request_sync[0], request_seen};

    edge_dsp_reset_sync = {edge_dsp_reset_sync[0], rst_dsp_n === 1'b1};
    if (test_mode === 1'b1 ? rst_dsp_n !== 1'b1 : !edge_dsp_reset_sync[1]) begin
      if (!edge_dsp_reset && meet_open) begin
        if (meet_entry_time >= 0.0) begin
          meet_tie = 1;
        end else begin
          meet_entry_time = $realtime;
          if (meet_row == ROW_NONE) meet_classify = 1;
        end
      end
      edge_dsp_reset = 1;
      edge_busy = 0;
      edge_set_ack(0);
      edge_memory_step = 0;
      edge_startup = 0;
    end else begin
      edge_dsp_reset = 0;
    end
  end

  // SRAM ENABLES
  // Each port stream below is walked by a pass in one run of 512 edges at 512 addresses in a
  // row, and enabled for exactly one edge by a register-port transfer to its memory. The
  // active playback table is read exactly for each live sample, so any further table read is
  // the port read of the idle one.
  localparam int STREAM_TABLE0_WRITE = 0;
  localparam int STREAM_TABLE1_WRITE = 1;
  localparam int STREAM_DRIVE_READ = 2;
  localparam int STREAM_DRIVE_WRITE = 3;
  localparam int STREAM_TARGET_READ = 4;
  localparam int STREAM_TARGET_WRITE = 5;
  localparam int STREAMS = 6;
  localparam int MEMORY_NONE = 0;
  localparam int MEMORY_TABLE = 1;
  localparam int MEMORY_DRIVE = 2;
  localparam int MEMORY_TARGET = 3;
  // A transfer cut by rst_cfg_n can still execute once the DSP side has seen its request.
  localparam int WINDOW_HOLD = 6;

  string     stream_names [STREAMS] = '{"playback table 0 written", "playback table 1 written",
                                        "drive memory read", "drive memory written", "target memory read",
                                        "target memory written"};
  int        stream_memory [STREAMS] = '{MEMORY_TABLE, MEMORY_TABLE, MEMORY_DRIVE, MEMORY_DRIVE, MEMORY_TARGET,
                                         MEMORY_TARGET};
  bit        stream_writes [STREAMS] = '{1, 1, 0, 1, 0, 1};
  string     memory_names [4] = '{"", "TABLE", "DRIVE", "TARGET"};
  bit        stream_passes [STREAMS] = '{1, 1, 1, 1, 1, 0};
  int        run_length [STREAMS] = '{default: 0};
  bit [8:0]  run_next [STREAMS] = '{default: 0};
  bit        run_cut [STREAMS] = '{default: 0};
  int        run_window [STREAMS] = '{default: 0};
  int        bursts [STREAMS] = '{default: 0};    // since the last DSP reset
  int        bursts_total [STREAMS] = '{default: 0};

  int        window_number = 0;
  int        window_memory = MEMORY_NONE;
  bit        window_write = 0;
  int        window_hold = 0;
  int        window_accesses = 0;
  bit        window_reset = 0;
  bit        window_request = 0;
  int        port_accesses = 0;

  bit        watch_armed = 0;
  bit        watch_failed = 0;
  longint    watch_edges = 0;
  longint    watch_base [sram_watch::MACROS] = '{default: 0};
  bit        bank_read [2][3] = '{default: '{default: 0}};   // edges n - 1, n - 2 and n - 3
  bit [8:0]  bank_address [2][3] = '{default: '{default: 0}};
  bit        bank_followed [2][3] = '{default: '{default: 0}};
  int        sweep_next [2] = '{-1, -1};
  int        sweeps = 0;

  localparam int TABLE_LATENCY = 5;                  // SRAM rank to dac_valid as sampled here
  localparam int SAMPLE_LATENCY = 7;                 // the model's sample to dac_valid
  int        table_reads [8] = '{default: 0};        // tables read at each of the last edges
  int        table_window [8] = '{default: 0};
  bit        table_reset [8] = '{default: 0};
  bit        sample_live [8] = '{default: 0};

  function automatic void watch_fail(string message);
    if (!watch_failed) fail({"SRAM enables: ", message});
    watch_failed = 1;
  endfunction

  function automatic string macro_name(int m);
    return sram_watch::names[m];
  endfunction

  // Register-port transfers to a memory, seen at the pins
  function automatic void close_window();
    if (window_memory != MEMORY_NONE && !watch_failed) begin
      if (!window_reset && window_accesses != 1)
        watch_fail($sformatf("register-port transfer %0d to %s enabled its memory for %0d edges, not one",
                             window_number, memory_names[window_memory], window_accesses));
      else if (window_accesses > 2)
        watch_fail($sformatf("register-port transfer %0d met by a reset enabled its memory for %0d edges",
                             window_number, window_accesses));
    end
    window_memory = MEMORY_NONE;
  endfunction

  always @(posedge clk_cfg) begin
    bit request;
    request = cfg_req === 1'b1;
    if (request && !window_request) begin
      close_window();
      if (model.is_memory(cfg_addr)) begin
        window_number++;
        window_memory = int'(cfg_addr[10:9]);
        window_write = cfg_write === 1'b1;
        window_accesses = 0;
        window_reset = 0;
        window_hold = WINDOW_HOLD;
      end
    end else if (!request && window_memory != MEMORY_NONE) begin
      if (window_hold == 0) close_window();
      else window_hold--;
    end
    if (cfg_in_reset) window_reset = 1;
    window_request = request;
  end

  function automatic void close_run(int s);
    if (!run_cut[s]) begin
      if (run_length[s] == 1) begin
        if (run_window[s] == 0)
          watch_fail($sformatf("%s at an edge outside a register-port %s of %s", stream_names[s],
                               stream_writes[s] ? "write" : "read", memory_names[stream_memory[s]]));
        else if (run_window[s] == window_number) begin
          window_accesses++;
          port_accesses++;
        end
      end else if (run_length[s] == 512 && stream_passes[s]) begin
        bursts[s]++;
        bursts_total[s]++;
        if (s == STREAM_DRIVE_WRITE && model.pass_kind != PASS_UPDATE)
          watch_fail("drive memory written by a pass that is not an update");
        if (s == STREAM_TARGET_READ && model.pass_kind != PASS_UPDATE)
          watch_fail("target memory read by a publish");
      end else begin
        watch_fail($sformatf("%s for %0d edges in a row, where a pass takes 512 and a register-port access one",
                             stream_names[s], run_length[s]));
      end
    end
    run_length[s] = 0;
  endfunction

  function automatic void stream_edge(int s, bit enabled, bit [8:0] address);
    if (dsp_in_reset) run_cut[s] = 1;
    if (enabled && run_length[s] > 0 && run_length[s] < 512 && address == run_next[s]) begin
      run_length[s]++;
      run_next[s] = address + 9'd1;
      return;
    end
    if (run_length[s] > 0) close_run(s);
    if (enabled) begin
      run_length[s] = 1;
      run_next[s] = address + 9'd1;
      run_cut[s] = dsp_in_reset;
      run_window[s] = window_memory == stream_memory[s] && window_write == stream_writes[s] ? window_number : 0;
    end
  endfunction

  // The model's sample of this cycle comes from a pulse of nonzero amplitude. The lowest
  // pulse wins, as in the model.
  function automatic bit model_sample_live();
    for (int p = 0; p < 4; p++)
      if (model.enable[p] && {32'd0, 32'(model.phase - model.position[p])} < ({54'd0, model.length[p]} << 23))
        return model.amplitude[p] != 16'd0;
    return 0;
  endfunction

  // The reads of each edge wait here until dac_valid shows whether the sample then entering the
  // SRAM rank is valid. It is live if it is valid and from a pulse of nonzero amplitude. A reset
  // edge has no live sample, and an edge that a later reset cuts off from the DAC is not judged.
  function automatic void table_edge(bit read0, bit read1);
    int slot;
    int extra;
    bit live;
    longint edge_cycle;
    slot = int'(model.cycle % 8);
    table_reads[slot] = int'(read0) + int'(read1);
    table_window[slot] = window_memory == MEMORY_TABLE && !window_write ? window_number : 0;
    table_reset[slot] = dsp_in_reset;
    sample_live[slot] = model_sample_live();
    if (watch_edges <= SAMPLE_LATENCY) return;

    edge_cycle = model.cycle - TABLE_LATENCY;
    slot = int'(edge_cycle % 8);
    if (table_reset[slot]) live = 0;
    else if (dsp_reset_last > edge_cycle) return;
    else live = model.expect_valid && sample_live[(model.cycle - SAMPLE_LATENCY) % 8];
    extra = table_reads[slot] - int'(live);
    if (extra < 0)
      watch_fail($sformatf("neither playback table is read for the live sample of cycle %0d", edge_cycle));
    else if (extra > 1)
      watch_fail($sformatf("both playback tables read with no live sample at cycle %0d", edge_cycle));
    else if (extra == 1 && table_window[slot] == 0)
      watch_fail($sformatf("%s at cycle %0d, outside a register-port read of TABLE",
                           table_reads[slot] == 2 ? "both playback tables read" : "playback table read with no live sample",
                           edge_cycle));
    else if (extra == 1 && table_window[slot] == window_number) begin
      window_accesses++;
      port_accesses++;
    end
  endfunction

  // A bank word is written back one edge after an update read and three edges after a crossing
  // read, at the address read. Any other write belongs to a clear, which walks 0 to 511. A bin
  // crossed twice within three edges has two reads of one word in flight, so the older one is
  // matched first.
  function automatic void bank_edge(int b);
    int m;
    bit read_now;
    bit write_now;
    bit [8:0] address;
    m = sram_watch::CAPTURE_BANK0 + b;
    read_now = sram_watch::read[m];
    write_now = sram_watch::write[m];
    address = sram_watch::write_address[m];

    if (write_now) begin
      if (sweep_next[b] >= 0 && int'(address) == sweep_next[b]) begin
        sweep_next[b] = address == 9'd511 ? -1 : sweep_next[b] + 1;
      end else if (bank_read[b][2] && !bank_followed[b][2] && bank_address[b][2] == address) begin
        bank_followed[b][2] = 1;
      end else if (bank_read[b][0] && bank_address[b][0] == address) begin
        bank_followed[b][0] = 1;
      end else if (sweep_next[b] < 0 && address == 9'd0) begin
        sweep_next[b] = 1;
        sweeps++;
      end else begin
        watch_fail($sformatf("%s written at %0d with no read of that word one or three edges before and no clear at it",
                             macro_name(m), address));
      end
    end

    if (dsp_in_reset) begin
      bank_read[b] = '{default: 0};
      bank_followed[b] = '{default: 0};
      sweep_next[b] = -1;
      return;
    end
    if (sweep_next[b] >= 0 && !write_now)
      watch_fail($sformatf("clear of %s stopped before address %0d", macro_name(m), sweep_next[b]));
    if (bank_read[b][2] && !bank_followed[b][2])
      watch_fail($sformatf("%s read at %0d and the word not written back one or three edges later", macro_name(m),
                           bank_address[b][2]));
    bank_read[b][2] = bank_read[b][1];
    bank_address[b][2] = bank_address[b][1];
    bank_followed[b][2] = bank_followed[b][1];
    bank_read[b][1] = bank_read[b][0];
    bank_address[b][1] = bank_address[b][0];
    bank_followed[b][1] = bank_followed[b][0];
    bank_read[b][0] = read_now;
    bank_address[b][0] = sram_watch::read_address[m];
    bank_followed[b][0] = 0;
  endfunction

  // The edge of the last rising clock, judged at the falling one, once the first reset has acted.
  always @(negedge clk_dsp) begin
    bit read0;
    bit read1;
    bit write0;
    bit write1;
    if (model.checking && !watch_failed) begin
      if (!watch_armed) begin
        watch_armed = 1;
        bank_read = '{default: '{default: 0}};
        bank_followed = '{default: '{default: 0}};
        sweep_next = '{-1, -1};
        run_length = '{default: 0};
        for (int m = 0; m < sram_watch::MACROS; m++) begin
          watch_base[m] = sram_watch::edges[m];
          if (sram_watch::instances[m] != 1)
            watch_fail($sformatf("%0d SRAM models report as %s, where one must (the macros need the models of tb/sram_models.sv)",
                                 sram_watch::instances[m], macro_name(m)));
        end
      end else begin
        watch_edges++;
        if (dsp_in_reset) begin
          window_reset = 1;
          bursts = '{default: 0};
        end
        for (int m = 0; m < sram_watch::MACROS; m++) begin
          if (sram_watch::edges[m] - watch_base[m] != watch_edges)
            watch_fail($sformatf("the model of %s saw %0d clock edges of %0d", macro_name(m),
                                 sram_watch::edges[m] - watch_base[m], watch_edges));
          else if (sram_watch::malformed[m])
            watch_fail($sformatf("%s has an unknown enable, or a port asked to read and write at once", macro_name(m)));
        end

        // playback tables
        read0 = sram_watch::read[sram_watch::PLAYBACK_TABLE0];
        read1 = sram_watch::read[sram_watch::PLAYBACK_TABLE1];
        write0 = sram_watch::write[sram_watch::PLAYBACK_TABLE0];
        write1 = sram_watch::write[sram_watch::PLAYBACK_TABLE1];
        table_edge(read0, read1);
        stream_edge(STREAM_TABLE0_WRITE, write0, sram_watch::write_address[sram_watch::PLAYBACK_TABLE0]);
        stream_edge(STREAM_TABLE1_WRITE, write1, sram_watch::write_address[sram_watch::PLAYBACK_TABLE1]);

        // drive and target
        stream_edge(STREAM_DRIVE_READ, sram_watch::read[sram_watch::DRIVE_MEMORY],
                    sram_watch::read_address[sram_watch::DRIVE_MEMORY]);
        stream_edge(STREAM_DRIVE_WRITE, sram_watch::write[sram_watch::DRIVE_MEMORY],
                    sram_watch::write_address[sram_watch::DRIVE_MEMORY]);
        stream_edge(STREAM_TARGET_READ, sram_watch::read[sram_watch::TARGET_MEMORY],
                    sram_watch::read_address[sram_watch::TARGET_MEMORY]);
        stream_edge(STREAM_TARGET_WRITE, sram_watch::write[sram_watch::TARGET_MEMORY],
                    sram_watch::write_address[sram_watch::TARGET_MEMORY]);

        // capture banks
        bank_edge(0);
        bank_edge(1);
      end
    end
  end

  // Every pass reads the drive, then writes the idle table. Only an update reads the target,
  // before its drive reads, and writes the drive after them. Passes never overlap, so the counts
  // of whole runs keep this order at any time.
  function automatic void check_memory_counts();
    int tables;
    close_window();
    tables = bursts[STREAM_TABLE0_WRITE] + bursts[STREAM_TABLE1_WRITE];
    if (!watch_armed && !watch_failed) watch_fail("no SRAM enable was checked");
    else if (!watch_failed && !(tables <= bursts[STREAM_DRIVE_READ] && bursts[STREAM_DRIVE_READ] <= tables + 1 &&
                                bursts[STREAM_DRIVE_WRITE] <= bursts[STREAM_TARGET_READ] &&
                                bursts[STREAM_TARGET_READ] <= bursts[STREAM_DRIVE_WRITE] + 1 &&
                                bursts[STREAM_DRIVE_WRITE] <= bursts[STREAM_DRIVE_READ]))
      watch_fail($sformatf("passes since the last reset: %0d target reads, %0d drive reads, %0d drive writes, %0d table writes",
                           bursts[STREAM_TARGET_READ], bursts[STREAM_DRIVE_READ], bursts[STREAM_DRIVE_WRITE], tables));
    $display("SRAM enables over %0d edges: passes %0d, updates %0d, bank clears %0d, register-port accesses %0d",
             watch_edges, bursts_total[STREAM_DRIVE_READ], bursts_total[STREAM_DRIVE_WRITE], sweeps, port_accesses);
  endfunction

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
    bit [31:0] expected;
    bit [31:0] alternative;
    bit [31:0] pre_value;
    longint request_cycle;
    longint acknowledge_cycle;
    longint pass_end;
    int waited;
    int row;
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
    transfer_begin();
    meet_begin();
    acknowledge_allowed = 1;
    request_cycle = model.cycle;
    pre_value = model.read_register(address, pre_known);
    in_pass = model.pass_kind != PASS_NONE && request_cycle >= model.pass_busy_from + 4 &&
              request_cycle + 24 < model.pass_end_low;
    pass_end = model.pass_end_low;
    if (in_pass && write && address == ADDRESS_COMMAND && data[3] && model.pass_seen_end >= 0)
      model.swap_command_waits();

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
    acknowledge_cycle_last = acknowledge_cycle;
    transfer_cycles_last = waited;
    transfer_dsp_cycles_last = int'(acknowledge_cycle - request_cycle);
    transfers++;
    row = meet_end();
    meet_check_model();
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

    // A register write that executed before rst_dsp_n is undone by it. The memories keep what
    // was written in every row.
    if (write) begin
      if (rdata !== 32'd0) fail($sformatf("cfg_rdata is %h after a write", rdata));
      if (model.is_memory(address) || row == ROW_NONE || row == ROW_BEFORE_EXECUTION)
        model.write_register(address, data, request_cycle, acknowledge_cycle);
      else if (row == ROW_ACKNOWLEDGE_OPEN || row == ROW_UNDECIDED || row == ROW_CFG_CUT)
        either_write(address, data, row);
    end else if (address == ADDRESS_STATUS) begin
      if (transfer_reset_first >= 0)
        judge_status_met(rdata, row, request_cycle, acknowledge_cycle, "in traffic");
      else if (!model.status_known(rdata, request_cycle, acknowledge_cycle, detail) ||
               !model.status_matches(rdata, request_cycle, acknowledge_cycle, detail))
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
      if (row == ROW_ACKNOWLEDGE_TAKEN) begin
        if (!pre_known) fail($sformatf("bench: %03h is not known before the reset", address));
        else if (rdata !== pre_value)
          fail($sformatf("read of %03h completed before rst_dsp_n (%s) gives %h, expected %h read before the reset",
                         address, row_names[row], rdata, pre_value));
        else row_once[row]++;
      end else if (row == ROW_ACKNOWLEDGE_OPEN || row == ROW_UNDECIDED) begin
        if (known && pre_known && rdata !== expected && rdata !== pre_value)
          fail($sformatf("read of %03h across a DSP reset (%s) gives %h, expected %h before it or %h of the reset state",
                         address, row_names[row], rdata, pre_value, expected));
        else count_read(row, rdata, pre_value, expected);
      end else if (either_active && address == either_address && rdata === either_value) begin
        either_settle(1);
        model.write_register(address, either_value, model.cycle, model.cycle);
      end else if (known && rdata !== expected) begin
        fail($sformatf("read of %03h gives %h, expected %h%s", address, rdata, expected,
                       row == ROW_BEFORE_EXECUTION ? " of the reset state, read after rst_dsp_n" : ""));
      end else if (row == ROW_BEFORE_EXECUTION) begin
        row_once[row]++;
      end
      if (either_active && address == either_address) either_settle(0);
    end
    if (guard) release_guard();
  endtask

  // A register write whose repetition after rst_dsp_n the interface note leaves open, or whose
  // execution a cut by rst_cfg_n leaves open: the next read of the register takes either value.
  function automatic void either_write(input bit [11:0] address, input bit [31:0] data, input int row);
    if (address == ADDRESS_COMMAND || address == ADDRESS_STATUS)
      fail($sformatf("bench: a write of %03h met by a reset, whose outcome the bench does not follow", address));
    either_active = 1;
    either_address = address;
    either_value = data;
    either_row = row;
  endfunction

  // The write executed once more after the DSP reset, or executed at all after a cut.
  function automatic void either_settle(input bit written);
    if (!either_active) return;
    either_active = 0;
    if (either_row == ROW_CFG_CUT) begin
      if (written) row_once[either_row]++;
      else row_none[either_row]++;
    end else begin
      if (written) row_twice[either_row]++;
      else row_once[either_row]++;
    end
  endfunction

  function automatic void count_read(input int row, input bit [31:0] rdata, input bit [31:0] earlier,
                                     input bit [31:0] later);
    if (earlier == later) return;
    if (rdata === earlier) row_once[row]++;
    else if (rdata === later) row_twice[row]++;
  endfunction

  // A request is up. The DSP resets that it meets are followed until the transfer ends.
  function automatic void transfer_begin();
    transfer_open = 1;
    transfer_waiting = 1;
    transfer_saw_dsp_reset = dsp_in_reset;
    transfer_reset_first = dsp_in_reset ? dsp_reset_first : -1;
    transfer_reset_last = dsp_in_reset ? dsp_reset_last : -1;
  endfunction

  // A STATUS read that rst_dsp_n met shows the model's STATUS on one side of the reset: before
  // it, from the request to A1, the last edge whose value an execution before the clear can
  // take; after it, from U11, whose value the first execution after the hold-off takes, to the
  // acknowledge. The row of the interface note gives the sides that it may show.
  function automatic void judge_status_met(input logic [31:0] rdata, input int row, input longint request_cycle,
                                           input longint acknowledge_cycle, input string place);
    bit before_allowed;
    bit after_allowed;
    bit before_ok;
    bit after_ok;
    bit [31:0] before_masked;
    bit [31:0] after_masked;
    string before_detail;
    string after_detail;
    longint before_last;
    longint after_first;
    before_allowed = row != ROW_BEFORE_EXECUTION;
    after_allowed = row != ROW_ACKNOWLEDGE_TAKEN && row != ROW_NONE;
    before_last = transfer_reset_first - 2 < acknowledge_cycle ? transfer_reset_first - 2 : acknowledge_cycle;
    after_first = transfer_reset_last + STARTUP_CYCLES + 1;
    if (after_first <= request_cycle) after_first = request_cycle + 1;
    before_ok = 0;
    after_ok = 0;
    before_masked = 0;
    after_masked = 0;
    before_detail = "not allowed by the row";
    after_detail = "not allowed by the row";
    if (before_allowed)
      before_ok = model.status_in_window(rdata, request_cycle + 1, before_last, before_masked, before_detail);
    if (after_allowed)
      after_ok = model.status_in_window(rdata, after_first, acknowledge_cycle, after_masked, after_detail);
    status_met[row]++;
    if (!before_ok && !after_ok) begin
      fail($sformatf("STATUS read met by rst_dsp_n %s (%s) gives %h: before the reset, %s; after it, %s (request cycle %0d, acknowledge cycle %0d)",
                     place, row_names[row], rdata, before_detail, after_detail, request_cycle, acknowledge_cycle));
      return;
    end
    if (before_ok && !after_ok) status_met_before[row]++;
    if (after_ok && !before_ok) status_met_after[row]++;
    if ((before_ok && before_masked != 0) || (after_ok && after_masked != 0)) begin
      status_met_masked[row]++;
      status_met_masked_bits[row] |= (before_ok ? before_masked : 0) | (after_ok ? after_masked : 0);
      $display("STATUS read met by rst_dsp_n %s (%s), request cycle %0d, acknowledge cycle %0d: bits %h masked", place,
               row_names[row], request_cycle, acknowledge_cycle,
               (before_ok ? before_masked : 0) | (after_ok ? after_masked : 0));
    end
  endfunction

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
    if ($isunknown(id) || id[31:8] != {16'hDA57, VERSION} || id[7:0] < 8 || id[7:0] > 16)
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
    check_memory_counts();
    $display("run %s seed %0d: %0d clk_dsp cycles, %0d samples compared (%0d nonzero), %0d transfers (%0d waited on a pass), %0d updates, %0d publishes, %0d swaps, %0d overruns, %0d crossings",
             test_name, seed, model.cycle, dac_compared, dac_nonzero, transfers, waited_transfers, model.updates,
             model.publishes, model.swaps, model.overruns, model.crossings);
    report_rows();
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
  // in the first cycle after the reset. With dsp_offset at 0 or above, a minimum rst_dsp_n
  // starts that many clk_dsp cycles after the request as well.
  task automatic cut_by_cfg_reset(input bit write, input bit [11:0] address, input bit [31:0] data, input int cut,
                                  input bit hold_request, input int dsp_offset = -1);
    int row;
    port_sync();
    marker_hold++;
    wait_dsp(2);
    while (model.cycle - last_marker_cycle < 64) @(posedge clk_dsp);
    @(negedge clk_cfg);
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1;
    meet_begin();
    acknowledge_allowed = 1;
    if (dsp_offset >= 0)
      fork
        begin
          repeat (dsp_offset) @(negedge clk_dsp);
          minimum_dsp_reset();
        end
      join_none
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

    // completed before the cut, or dropped: executed once or not at all
    row = meet_end();
    if (write) begin
      if (row == ROW_CFG_CUT || row == ROW_ACKNOWLEDGE_OPEN || row == ROW_UNDECIDED)
        either_write(address, data, row);
      else if (row == ROW_BEFORE_EXECUTION || (row == ROW_NONE && dsp_offset < 0))
        model.write_register(address, data, model.cycle, model.cycle);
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
    int row;
    logic [31:0] rdata;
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
    meet_begin();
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
        row = meet_end();
        meet_check_model();
        @(negedge clk_cfg);
        cfg_req = 0;
      end
    join
    wait_out_of_reset();

    if (cut < 0 && row != ROW_BEFORE_EXECUTION && row != ROW_UNDECIDED)
      fail("bench: the request was not raised during rst_dsp_n");
    // Met before it executed: written after the reset. Completed before it: undone by it.
    if (row == ROW_BEFORE_EXECUTION) begin
      model.write_register(ADDRESS_CENTRE, data, model.cycle, model.cycle);
      row_once[row]++;
    end else if (row == ROW_ACKNOWLEDGE_OPEN || row == ROW_UNDECIDED) begin
      either_write(ADDRESS_CENTRE, data, row);
    end else begin
      row_once[row]++;
    end
    meet_rows[row]++;
    port_read(ADDRESS_CENTRE, rdata);
    written_back(ADDRESS_CENTRE, data, rdata, row, $sformatf("%0d clk_cfg cycles after its request", cut));
    marker_hold--;
  endtask

  // Every register that reads back a setting, against the model.
  function automatic void check_registers();
    for (int a = 1; a < 9; a++) if (a != 3 && a != 4) port_check(12'(a));
    for (int p = 0; p < 4; p++)
      for (int r = 0; r < 5; r++) port_check(ADDRESS_PULSE + 12'(8 * p + r));
    for (int j = 0; j < model.taps; j++) port_check(ADDRESS_TAP + 12'(j));
  endfunction

  // A minimum rst_dsp_n whose two samples both resolve against the design: the pin falls just
  // after a clk_dsp edge, which still samples it high, and rises just before the fourth edge
  // after that one, which already samples it high. Only three edges see it low, which is the
  // case that the hold-off derivation of the interface note counts.
  localparam realtime PIN_STEP = 0.001;

  task automatic minimum_dsp_reset();
    @(posedge clk_dsp);
    #(PIN_STEP);
    rst_dsp_n = 0;
    repeat (3) @(posedge clk_dsp);
    #(dsp_step - PIN_STEP);
    rst_dsp_n = 1;
  endtask

  // The same from the clk_dsp edge at `edge_time`, so that the DSP side is cleared two edges
  // later.
  task automatic minimum_dsp_reset_at(input realtime edge_time);
    while ($realtime < edge_time - 0.0005) @(posedge clk_dsp);
    #(PIN_STEP);
    rst_dsp_n = 0;
    repeat (3) @(posedge clk_dsp);
    #(dsp_step - PIN_STEP);
    rst_dsp_n = 1;
  endtask

  // The clk_dsp edge at which a transfer raised now executes, on an idle port.
  function automatic realtime predicted_execution(output bit tie);
    realtime start;
    bit start_tie;
    start = next_edge(cfg_edge_time, cfg_step, $realtime, start_tie);
    return next_edge(dsp_edge_time, dsp_step, start, tie) + 3 * dsp_step;
  endfunction

  // A transfer met by a minimum rst_dsp_n that falls `cut` clk_dsp cycles after its request. The
  // edge model gives the row. Met before it executed, it executes once after the reset; with
  // its acknowledge in the clk_cfg synchronizer, it completed before the reset with the data of
  // then; in between, a read returns either and a write may take effect again.
  // A negative cut clears the DSP side at the very edge of the execution, which leaves the
  // acknowledge no time to be seen.
  task automatic transfer_meets_dsp_reset(input bit write, input bit [11:0] address, input bit [31:0] data,
                                          input int cut);
    logic [31:0] rdata;
    realtime execution;
    bit tie;
    string place;
    bit [31:0] pre_reset;
    bit [31:0] post_reset;
    bit known;
    int waited;
    int row;
    longint request_cycle;
    longint acknowledge_cycle;
    string detail;
    port_sync();
    marker_hold++;
    wait_dsp(2);
    while (model.cycle - last_marker_cycle < 64 || model.pass_kind != PASS_NONE) @(posedge clk_dsp);
    if (!edge_sure) fail("bench: the edge model lost the handshake before a reset test");
    if (address != ADDRESS_STATUS) begin
      pre_reset = model.read_register(address, known);
      if (!known) fail($sformatf("bench: %03h is not known before the reset", address));
    end
    @(negedge clk_cfg);
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = write ? data : random32();
    cfg_req = 1;
    meet_begin();
    acknowledge_allowed = 1;
    transfer_begin();
    request_cycle = model.cycle;
    execution = predicted_execution(tie);
    fork
      begin
        if (cut < 0) begin
          minimum_dsp_reset_at(execution - 2 * dsp_step);
        end else begin
          repeat (cut) @(negedge clk_dsp);
          minimum_dsp_reset();
        end
      end
      begin
        waited = 0;
        do begin
          @(posedge clk_cfg);
          waited++;
          if (waited > 400) begin
            fail($sformatf("no cfg_ack for the transfer to %03h met by rst_dsp_n", address));
            finish_run();
          end
        end while (cfg_ack !== 1'b1);
        rdata = cfg_rdata;
        acknowledge_cycle = model.cycle;
        row = meet_end();
        meet_check_model();
        @(negedge clk_cfg);
        cfg_req = 0;
        transfer_open = 0;
      end
    join
    wait_out_of_reset();
    post_reset = model.read_register(address, known);
    meet_rows[row]++;
    place = cut < 0 ? "at its execution" : $sformatf("%0d cycles after its request", cut);

    if (write) begin
      if (rdata !== 32'd0) fail($sformatf("cfg_rdata is %h after a write", rdata));
      if (row == ROW_BEFORE_EXECUTION) model.write_register(address, data, model.cycle, model.cycle);
      else if (row == ROW_ACKNOWLEDGE_OPEN || row == ROW_UNDECIDED) either_write(address, data, row);
      if (row == ROW_BEFORE_EXECUTION || row == ROW_ACKNOWLEDGE_TAKEN || row == ROW_NONE) row_once[row]++;
      port_read(address, rdata);
      written_back(address, data, rdata, row, place);
    end else if (address == ADDRESS_STATUS) begin
      if (transfer_reset_first >= 0)
        judge_status_met(rdata, row, request_cycle, acknowledge_cycle, place);
      else if (!model.status_known(rdata, request_cycle, acknowledge_cycle, detail) ||
               !model.status_matches(rdata, request_cycle, acknowledge_cycle, detail))
        fail($sformatf("STATUS read %h: %s", rdata, detail));
    end else if (row == ROW_BEFORE_EXECUTION) begin
      if (rdata !== post_reset)
        fail($sformatf("read of %03h met by rst_dsp_n %s before it executed: cfg_ack carries %h, expected %h of the reset state",
                       address, place, rdata, post_reset));
      else row_once[row]++;
    end else if (row == ROW_ACKNOWLEDGE_TAKEN || row == ROW_NONE) begin
      if (rdata !== pre_reset)
        fail($sformatf("read of %03h met by rst_dsp_n %s, acknowledge already taken: cfg_ack carries %h, expected %h read before the reset",
                       address, place, rdata, pre_reset));
      else row_once[row]++;
    end else begin
      if (rdata !== pre_reset && rdata !== post_reset)
        fail($sformatf("read of %03h met by rst_dsp_n %s (%s): cfg_ack carries %h, expected %h before the reset or %h of the reset state",
                       address, place, row_names[row], rdata, pre_reset, post_reset));
      else count_read(row, rdata, pre_reset, post_reset);
    end
    marker_hold--;
  endtask

  // A register write met by rst_dsp_n, read back once the DSP side has left reset.
  function automatic void written_back(input bit [11:0] address, input bit [31:0] data, input logic [31:0] rdata,
                                       input int row, input string place);
    if ((row == ROW_ACKNOWLEDGE_TAKEN || row == ROW_NONE) && rdata === data)
      fail($sformatf("a write of %03h completed before rst_dsp_n %s executed again after it", address, place));
    else if (row == ROW_BEFORE_EXECUTION && rdata !== data)
      fail($sformatf("a write of %03h met by rst_dsp_n %s before it executed was dropped, not executed after the reset",
                     address, place));
  endfunction

  // Every cycle of a transfer's handshake, from its request to a little past its cfg_ack, each
  // met by a minimum rst_dsp_n. Each of the three rows must come up. Before each STATUS read the
  // loop runs again on table 1, one turn of ADC gaps sets adc_gap and the three groups are
  // committed without a marker, so that the reset changes adc_gap, the pending bits,
  // active_table, clear_busy and interval_running.
  task automatic sweep_dsp_reset(input bit write, input bit [11:0] address);
    logic [31:0] rdata;
    int span;
    meet_rows = '{default: 0};
    port_read(address, rdata);
    span = transfer_dsp_cycles_last + 4;
    for (int cut = -1; cut <= span; cut++) begin
      if (address == ADDRESS_STATUS) begin
        wait_clear();
        resets_registers();
        wait_markers(2);
        gap_mode = GAP_AT_CROSSINGS;
        gap_percent = 100;
        wait_markers(1);
        gap_mode = GAP_NONE;
        port_write(ADDRESS_COMMAND, COMMAND_COMMIT_PULSES | COMMAND_COMMIT_FILTER | COMMAND_COMMIT_CAPTURE);
      end else if (!write) begin
        port_write(ADDRESS_GAIN, 32'(12'h5A0 + cut + 1));
      end
      transfer_meets_dsp_reset(write, address, 32'(12'h300 + cut + 1), cut);
    end
    $display("%s of %03h met by rst_dsp_n over %0d cycles and at its execution: %0d before execution, %0d with the acknowledge not yet seen, %0d with it taken, %0d undecided",
             write ? "writes" : "reads", address, span + 1, meet_rows[ROW_BEFORE_EXECUTION], meet_rows[ROW_ACKNOWLEDGE_OPEN],
             meet_rows[ROW_ACKNOWLEDGE_TAKEN], meet_rows[ROW_UNDECIDED]);
    if (meet_rows[ROW_BEFORE_EXECUTION] == 0 || meet_rows[ROW_ACKNOWLEDGE_OPEN] == 0 || meet_rows[ROW_ACKNOWLEDGE_TAKEN] == 0)
      fail($sformatf("%s of %03h: a row of the interface note was not reached", write ? "writes" : "reads", address));
  endtask

  // Both resets within one clk_dsp cycle: the DSP side is cleared at A2, the last clk_dsp edge
  // before the clk_cfg edge S + n Tc that clears the clk_cfg side, with S the write's start.
  // The cut decides, so the write executes once or not at all.
  task automatic both_resets_close(input int n);
    realtime start;
    realtime clear;
    realtime cfg_clear;
    bit tie;
    int row;
    port_sync();
    marker_hold++;
    wait_dsp(2);
    while (model.cycle - last_marker_cycle < 64 || model.pass_kind != PASS_NONE) @(posedge clk_dsp);
    wait_cfg(6);
    @(negedge clk_cfg);
    start = next_edge(cfg_edge_time, cfg_step, $realtime, tie);
    cfg_clear = start + n * cfg_step;
    clear = next_edge(dsp_edge_time, dsp_step, cfg_clear - dsp_step - 0.0015, tie);

    cfg_write = 1;
    cfg_addr = ADDRESS_GAIN;
    cfg_wdata = 32'h0000_0C00 + 32'(n);
    cfg_req = 1;
    meet_begin();
    acknowledge_allowed = 1;
    fork
      minimum_dsp_reset_at(clear - 2 * dsp_step);
      begin
        while ($realtime < cfg_clear - 1.5 * cfg_step - 0.0005) @(negedge clk_cfg);
        rst_cfg_n = 0;
        cfg_req = 0;
        repeat (4) @(negedge clk_cfg);
      end
    join
    cfg_release_at_request = 1;
    row = meet_end();
    if (differs(meet_entry_time, clear)) fail("bench: the DSP side was not cleared at the predicted edge");
    if (row != ROW_CFG_CUT) fail($sformatf("bench: both resets close together gave the row '%s'", row_names[row]));
    either_write(ADDRESS_GAIN, cfg_wdata, row);
    port_check(ADDRESS_GAIN);
    port_sync();
    $display("both resets: clk_cfg side cleared %0.3f ns after the DSP side, %0d clk_cfg cycles after the start, %0d executions before the DSP reset",
             cfg_clear - clear, n, meet_before);
    marker_hold--;
  endtask

  // The hold-off at its worst phase. The write's acknowledge is taken by the clk_cfg edge C0 just
  // before the DSP side's clear at A2, by a minimum rst_dsp_n in its worst sampled form. The
  // clk_cfg side lowers the request at C0 + 2Tc, and the DSP side must see it low before its
  // hold-off ends, or it writes GAIN again on the reset state. The edges are predicted from the
  // clock periods and then compared with the edge model's.
  localparam realtime WORST_GAP = 1.0;

  function automatic realtime next_edge(input realtime base, input realtime step, input realtime t, output bit tie);
    realtime edge_time;
    edge_time = base + step * $floor((t - base) / step);
    while (edge_time > t + 0.0005) edge_time -= step;
    while (edge_time <= t + 0.0005) edge_time += step;
    tie = edge_time - step > t - 0.0005;
    return edge_time;
  endfunction

  function automatic bit differs(input realtime a, input realtime b);
    return a - b > 0.0005 || b - a > 0.0005;
  endfunction

  task automatic holdoff_worst_phase(input int round);
    realtime raise;
    realtime start;
    realtime execute;
    realtime capture;
    realtime clear;
    realtime gap;
    realtime best_gap;
    realtime release_edge;
    bit tie;
    bit any_tie;
    int tries;
    int row;
    logic [31:0] rdata;
    port_sync();
    marker_hold++;
    wait_dsp(2);
    while (model.cycle - last_marker_cycle < 64 || model.pass_kind != PASS_NONE) @(posedge clk_dsp);
    wait_cfg(6);
    if (!edge_sure || edge_request || edge_ack || edge_ack_sync != 0 || edge_startup != STARTUP_CYCLES)
      fail("bench: the edge model is not idle before the hold-off test");

    best_gap = 1.0e9;
    for (tries = 0; tries < 60; tries++) begin
      @(negedge clk_cfg);
      raise = $realtime;
      start = next_edge(cfg_edge_time, cfg_step, raise, tie);
      any_tie = tie;
      execute = next_edge(dsp_edge_time, dsp_step, start, tie) + 3 * dsp_step;
      any_tie |= tie;
      capture = next_edge(cfg_edge_time, cfg_step, execute, tie);
      any_tie |= tie;
      clear = next_edge(dsp_edge_time, dsp_step, capture, tie);
      any_tie |= tie;
      gap = clear - capture;
      if (!any_tie && gap < best_gap) best_gap = gap;
      if (!any_tie && (gap < WORST_GAP || (tries >= 40 && gap <= best_gap + 0.0005))) break;
    end

    cfg_write = 1;
    cfg_addr = ADDRESS_GAIN;
    cfg_wdata = 32'h0000_0A50 + 32'(round);
    cfg_req = 1;
    meet_begin();
    acknowledge_allowed = 1;
    transfer_open = 1;
    fork
      minimum_dsp_reset_at(clear - 2 * dsp_step);
      begin
        do @(posedge clk_cfg); while (cfg_ack !== 1'b1);
        rdata = cfg_rdata;
        row = meet_end();
        meet_check_model();
        @(negedge clk_cfg);
        cfg_req = 0;
        transfer_open = 0;
      end
    join
    wait_out_of_reset();

    if (differs(meet_start_time, start) || differs(meet_execute_time, execute) || differs(meet_capture_time, capture))
      fail($sformatf("bench: hold-off test predicted start %0.3f, execution %0.3f and capture %0.3f ns; the edge model gives %0.3f, %0.3f and %0.3f ns",
                     start, execute, capture, meet_start_time, meet_execute_time, meet_capture_time));
    else if (row != ROW_ACKNOWLEDGE_TAKEN)
      fail($sformatf("bench: the hold-off test reached the row '%s'", row_names[row]));
    release_edge = clear + 2 * dsp_step;
    $display("hold-off at clk_cfg %0.3f ns: acknowledge taken %0.3f ns before the clear, request low %0.3f ns before the hold-off ends (zero delay)",
             cfg_step, clear - capture, release_edge + 9 * dsp_step - (capture + 2 * cfg_step));
    if (rdata !== 32'd0) fail($sformatf("cfg_rdata is %h after a write", rdata));
    row_once[row]++;
    port_read(ADDRESS_GAIN, rdata);
    if (rdata !== 32'd0)
      fail($sformatf("a write of GAIN completed before rst_dsp_n at the hold-off's worst phase executed again after it (GAIN reads %h)",
                     rdata));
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
      meet_dsp_reset(32'(cut + 7), cut, cut < 0 ? 8 : cut == 0 ? 4 : random_between(4, 12));
      wait_clear();
      reload_if_cut();
      resets_registers();
      wait_markers(2);
    end

    // rst_dsp_n at its minimum length, four and three samples low, and a read and a write in the
    // first clk_cfg cycles after it; then a read of STATUS first
    for (int round = 0; round < 4; round++) begin
      port_sync();
      while (model.pass_kind != PASS_NONE) @(posedge clk_dsp);
      if (round[0] == 0) pulse_dsp_reset(4);
      else minimum_dsp_reset();
      if (round >= 2) port_check(ADDRESS_STATUS);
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

    // rst_dsp_n meeting a transfer in each clk_dsp cycle of its handshake: reads of a register
    // and of a memory word, and writes of a register
    port_write(ADDRESS_DRIVE + 12'd77, 32'h0055_AA33);
    sweep_dsp_reset(0, ADDRESS_GAIN);
    sweep_dsp_reset(0, ADDRESS_DRIVE + 12'd77);
    sweep_dsp_reset(1, ADDRESS_GAIN);
    sweep_dsp_reset(0, ADDRESS_STATUS);
    wait_clear();
    resets_registers();
    wait_markers(3);

    // the hold-off at its worst phase
    for (int round = 0; round < 3; round++) holdoff_worst_phase(round);
    wait_clear();
    resets_registers();
    wait_markers(3);

    // both resets meeting a write, rst_cfg_n from each cycle of it
    for (int cut = 0; cut <= length + 1; cut++) begin
      cut_by_cfg_reset(1, ADDRESS_GAIN, 32'(200 + cut), cut, cut[0], random_below(4 * length));
      wait_clear();
      reload_if_cut();
      resets_registers();
      wait_markers(2);
    end

    // both resets within one clk_dsp cycle of each other, around the execution of a write
    for (int n = 1; n <= 3; n++) begin
      both_resets_close(n);
      wait_clear();
      resets_registers();
      wait_markers(2);
    end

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
      port_check(ADDRESS_GAIN);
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
    drive_clip();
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

  // Updates of exactly `count` intervals at k = 0, with the loop off again before the next one.
  task automatic clip_updates(input int count);
    int updates;
    port_sync();
    updates = model.updates;
    port_write(ADDRESS_CONTROL, 1);
    wait_markers(count + 1);
    port_write(ADDRESS_CONTROL, 0);
    wait_markers(2);
    wait_pass();
    wait_clear();
    if (model.updates != updates + count)
      fail($sformatf("bench: %0d updates where %0d were planned", model.updates - updates, count));
  endtask

  // Sixteen captured bins with the ADC at 0, a unity filter and full gain, so a target of
  // +-CLIP_ERROR moves a drive entry by exactly +-delta. Even bins are taken to the upper rail and
  // odd bins to the lower one, first exactly onto it and then one update past it. Every other
  // bin gets no sample, so its error and its correction are 0.
  task automatic drive_clip();
    localparam int CLIP_ERROR = 1000;
    localparam int DRIVE_MAX = 32'h007F_FFFF;
    localparam int DRIVE_MIN = -32'sh0080_0000;
    bit [31:0] clip_bit;
    int first;
    int delta_up;
    int delta_down;
    int high_before;
    int low_before;
    clip_bit = 32'd1 << STATUS_DRIVE_CLIPPED;
    delta_up = int'(round_shift(4095 * saturate(round_shift(8191 * CLIP_ERROR, 13), 16), 4));
    delta_down = int'(round_shift(4095 * saturate(round_shift(-8191 * CLIP_ERROR, 13), 16), 4));
    first = random_between(200, 480);
    wait_pass();
    wait_clear();

    // known drive everywhere, targets only in the captured bins
    for (int i = 0; i < 512; i++)
      if (!model.drive_known[i]) port_write(ADDRESS_DRIVE + 12'(i), random32() & 32'h000F_FFFF);
    for (int i = 0; i < 16; i++) begin
      port_write(ADDRESS_TARGET + 12'(first + i), 32'(i[0] ? -CLIP_ERROR : CLIP_ERROR));
      port_write(ADDRESS_DRIVE + 12'(first + i), 32'(i[0] ? DRIVE_MIN - delta_down : DRIVE_MAX - delta_up));
    end
    frequency = 32'((64'd1 << 32) / 64'd600);
    adc_mode = ADC_CONSTANT;
    adc_constant = 0;
    set_filter(model.taps / 2, 0, 8191, 0, 4095);
    set_pulse(0, 32'h2000_0000, 32'd0, first, 16, 32'h8000, 1, 1);
    for (int p = 1; p < 4; p++) port_write(ADDRESS_PULSE + 12'(8 * p + 4), 0);
    port_write(ADDRESS_INTERVAL, 0);
    port_write(ADDRESS_LOOP_DELAY, random_between(0, 31));
    port_write(ADDRESS_COMMAND, COMMAND_COMMIT_PULSES | COMMAND_COMMIT_CAPTURE);
    port_write(ADDRESS_STATUS, clip_bit);
    check_status_bit(STATUS_DRIVE_CLIPPED, 0);
    start_markers(600, 0);

    // onto both rails exactly: no clip
    high_before = model.clipped_high;
    low_before = model.clipped_low;
    clip_updates(1);
    check_status_bit(STATUS_DRIVE_CLIPPED, 0);
    for (int i = 0; i < 16; i++)
      port_queue(0, ADDRESS_DRIVE + 12'(first + i), 0, 32'hFFFF_FFFF, 32'(i[0] ? DRIVE_MIN : DRIVE_MAX));
    publish();
    check_status_bit(STATUS_DRIVE_CLIPPED, 0);

    // past the upper rail
    for (int i = 1; i < 16; i += 2) port_write(ADDRESS_TARGET + 12'(first + i), 0);
    clip_updates(1);
    check_status_bit(STATUS_DRIVE_CLIPPED, 1);
    port_sync();
    if (model.clipped_high != high_before + 8 || model.clipped_low != low_before)
      fail($sformatf("bench: %0d entries clipped high and %0d low, where 8 and 0 were planned",
                     model.clipped_high - high_before, model.clipped_low - low_before));

    // sticky over updates and a publish that do not clip
    for (int i = 0; i < 16; i += 2) port_write(ADDRESS_TARGET + 12'(first + i), 0);
    clip_updates(2);
    check_status_bit(STATUS_DRIVE_CLIPPED, 1);
    publish();
    check_status_bit(STATUS_DRIVE_CLIPPED, 1);
    for (int i = 0; i < 16; i++)
      port_queue(0, ADDRESS_DRIVE + 12'(first + i), 0, 32'hFFFF_FFFF, 32'(i[0] ? DRIVE_MIN : DRIVE_MAX));

    // cleared only by a one in its own bit
    port_write(ADDRESS_STATUS, 32'h0000_0003);
    check_status_bit(STATUS_DRIVE_CLIPPED, 1);
    port_write(ADDRESS_STATUS, ~clip_bit);
    check_status_bit(STATUS_DRIVE_CLIPPED, 1);
    port_write(ADDRESS_STATUS, clip_bit);
    check_status_bit(STATUS_DRIVE_CLIPPED, 0);
    port_check(ADDRESS_STATUS);

    // past the lower rail
    high_before = model.clipped_high;
    low_before = model.clipped_low;
    for (int i = 1; i < 16; i += 2) port_write(ADDRESS_TARGET + 12'(first + i), 32'(-CLIP_ERROR));
    clip_updates(1);
    check_status_bit(STATUS_DRIVE_CLIPPED, 1);
    port_sync();
    if (model.clipped_low != low_before + 8 || model.clipped_high != high_before)
      fail($sformatf("bench: %0d entries clipped low and %0d high, where 8 and 0 were planned",
                     model.clipped_low - low_before, model.clipped_high - high_before));

    // A clear early in a clipping update comes before the pass reaches the captured bins, so
    // the pass sets the bit again.
    port_write(ADDRESS_STATUS, clip_bit);
    check_status_bit(STATUS_DRIVE_CLIPPED, 0);
    port_write(ADDRESS_CONTROL, 1);
    port_sync();
    while (!(model.pass_kind == PASS_UPDATE && model.cycle >= model.pass_start + 20)) @(posedge clk_dsp);
    port_write(ADDRESS_STATUS, clip_bit);
    port_write(ADDRESS_CONTROL, 0);
    wait_markers(2);
    wait_pass();
    wait_clear();
    check_status_bit(STATUS_DRIVE_CLIPPED, 1);

    // cleared by rst_dsp_n, and the release in the ID register
    marker_enable = 0;
    port_sync();
    pulse_dsp_reset(4);
    wait_out_of_reset();
    check_status_bit(STATUS_DRIVE_CLIPPED, 0);
    port_check(ADDRESS_STATUS);
    port_queue(0, ADDRESS_ID, 0, 32'hFFFF_FF00, {16'hDA57, VERSION, 8'd0});
    wait_clear();
    port_check(ADDRESS_STATUS);
    $display("drive clip at bins %0d to %0d: %0d entries clipped high and %0d low in %0d updates", first, first + 15,
             model.clipped_high, model.clipped_low, model.clipping_updates);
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
    pass_end_swaps();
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

  // SWAPS AT THE END OF A PUBLISH
  // A publish whose swap was already pending before its pass started (COMMAND = 0x18, or 0x08
  // then 0x10) or was not (0x10 alone), with a marker in the cycle before, at or after the
  // pass's last table write W and one marker in every turn after it. Each case runs seven
  // times, with its STATUS read executing at each edge from W - 3 to W + 3. In the last two
  // forms a swap command written during the pass waits and executes at W + 1. It holds the
  // port over W, so each of those cases has one STATUS read, between the first marker and a
  // second one END_GAP cycles later.
  localparam int END_TURN = 8;               // cycles per turn, one table entry per cycle
  localparam int END_FORMS = 5;
  localparam int END_WAITING_FORM = 3;       // first form with a swap command during the pass
  localparam int END_GAP = 256;
  localparam int END_READ_LATE = 192;
  localparam realtime CFG_SLOWEST = 36.486;  // the interface note's slowest clk_cfg at 140 MHz
  localparam realtime STRETCH_MARGIN = 0.05; // covers the rounding of each half period to 1 ps

  string     end_form_names [END_FORMS] = '{"COMMAND = 0x18", "COMMAND = 0x08 then 0x10", "COMMAND = 0x10",
                                            "COMMAND = 0x10 then 0x08 during the pass",
                                            "COMMAND = 0x18 then 0x08 during the pass"};
  int        end_cases = 0;
  int        end_stretched = 0;
  int        end_stretches_most = 0;
  realtime   end_stretch_most = 0.0;         // longest stretch allowed for one low phase
  longint    table_entry_first = -1;         // cycles of the latest writes of table entries 0 and 511
  longint    table_entry_last = -1;

  // W is the cycle of a pass's last table write. The SRAM enable check holds a pass to entries
  // 0 to 511 at 512 edges in a row, so W comes 511 cycles after the write of entry 0, which is
  // seen in time to place a marker at W - 1. The write of entry 511 is then checked against it.
  always @(negedge clk_dsp) begin
    for (int m = sram_watch::PLAYBACK_TABLE0; m <= sram_watch::PLAYBACK_TABLE1; m++)
      if (sram_watch::write[m] && !dsp_in_reset) begin
        if (sram_watch::write_address[m] == 9'd0) table_entry_first = model.cycle;
        if (sram_watch::write_address[m] == 9'd511) table_entry_last = model.cycle;
      end
  end

  function automatic string from_end(input longint offset);
    if (offset == 0) return "W";
    return offset > 0 ? $sformatf("W+%0d", offset) : $sformatf("W-%0d", -offset);
  endfunction

  // On an idle port a transfer raised at a clk_cfg fall executes at the fourth clk_dsp edge
  // after the next clk_cfg rise S. S is placed half a clk_dsp period before the first of those
  // edges, away from any tie. Rises on one clk_cfg grid reach only some of the edges around W,
  // so the low phases of a few clk_cfg cycles before S are stretched to move it there.
  task automatic status_read_at(input longint target, output logic [31:0] status);
    realtime first_edge;
    realtime start;
    realtime shift;
    int stretches;
    first_edge = dsp_edge_time + (target - 3 - model.cycle) * dsp_step;
    start = first_edge - dsp_step / 2.0;
    @(posedge clk_cfg);
    shift = start - $realtime - cfg_step * $floor((start - $realtime) / cfg_step);
    stretches = int'($ceil(shift / end_stretch_most));
    if ((start - $realtime) / cfg_step < stretches + 4) begin
      fail($sformatf("bench: too little time to place a STATUS read at cycle %0d with %0d clk_cfg cycles stretched",
                     target, stretches));
      return;
    end
    if (stretches > 0) end_stretched++;
    if (stretches > end_stretches_most) end_stretches_most = stretches;
    for (int s = 0; s < stretches; s++) begin
      cfg_low_stretch = shift / stretches;
      @(posedge clk_cfg);
    end
    cfg_low_stretch = 0.0;
    while ($realtime < start - 1.5 * cfg_period) @(posedge clk_cfg);
    port_check(ADDRESS_STATUS);
    port_sync();
    status = request_rdata;
    // stretched phases are rounded to the time step, so S is only near its place
    if (meet_start_time - start > dsp_step / 4.0 || start - meet_start_time > dsp_step / 4.0 ||
        differs(meet_execute_time, first_edge + 3 * dsp_step))
      fail($sformatf("bench: a STATUS read placed at %0.3f ns for cycle %0d started at %0.3f ns and executed at %0.3f ns",
                     start, target, meet_start_time, meet_execute_time));
  endtask

  // The table that plays in the turn of each marker, by the first END_TURN samples on
  // dac_data: N for the published value, S for the stale one and ? for anything else.
  task automatic watch_turns(input longint markers [4], input int value, input int stale, output string played);
    bit published;
    bit old;
    played = "";
    for (int j = 0; j < 4; j++) begin
      published = 1;
      old = 1;
      for (longint c = markers[j] + 7; c < markers[j] + END_TURN + 7; c++) begin
        // at a clk_dsp fall dac_data holds the output of the cycle that ends at the next edge
        while (model.cycle + 1 < c) @(negedge clk_dsp);
        if (dac_data !== 16'(value)) published = 0;
        if (dac_data !== 16'(stale)) old = 0;
      end
      played = {played, published ? "N" : old ? "S" : "?"};
    end
  endtask

  // The swap command written during the pass must be acknowledged after it could execute at
  // W + 1, and its cfg_ack must rise at the clk_cfg edge that the edge model gives for that
  // execution. A tie on the way allows the edge before.
  task automatic swap_command_waited(input longint last, input string name);
    realtime execute_edge;
    port_sync();
    @(negedge clk_dsp);
    execute_edge = dsp_edge_time + (last + 1 - model.cycle) * dsp_step;
    if (acknowledge_cycle_last <= last + 1)
      fail($sformatf("%s: the swap command was acknowledged in cycle %s, so it did not wait for the pass", name,
                     from_end(acknowledge_cycle_last - last)));
    else if (!edge_sure || meet_finish_time < 0.0)
      fail($sformatf("bench: %s: the edge model lost the handshake of the swap command", name));
    else if (differs(meet_execute_time, execute_edge))
      fail($sformatf("bench: %s: the edge model executes the swap command at %0.3f ns, not at edge W+1 (%0.3f ns)", name,
                     meet_execute_time, execute_edge));
    else if (cfg_ack_rise_time - meet_finish_time > cfg_step / 2.0 ||
             meet_finish_time - cfg_ack_rise_time > (meet_tie ? cfg_step : 0.0) + 0.0005)
      fail($sformatf("%s: cfg_ack of the swap command rose at %0.3f ns, where an execution at W+1 raises it at %0.3f ns",
                     name, cfg_ack_rise_time, meet_finish_time));
  endtask

  // The stale value and the active table are taken as the case before left them at the pins,
  // so that each case is judged on its own.
  task automatic pass_end_case(input int form, input int offset, input int read, input int value, inout int stale);
    bit waiting;
    bit second;
    longint last;
    longint markers [4];
    longint exchange;
    longint final_exchange;
    longint read_at;
    bit playing;
    bit busy;
    bit pending;
    bit active;
    logic [31:0] status;
    string played;
    string expected;
    string name;

    waiting = form >= END_WAITING_FORM;
    port_read(ADDRESS_STATUS, status);
    playing = status[STATUS_ACTIVE_TABLE];
    if (status[STATUS_SWAP_PENDING] !== 1'b0)
      fail($sformatf("a swap is pending before a publish at the end of a pass (STATUS %h)", status));
    for (int i = 0; i < END_TURN; i++) port_write(ADDRESS_DRIVE + 12'(i), 32'(value) << 8);
    if (form == 1) port_write(ADDRESS_COMMAND, COMMAND_SWAP);
    port_sync();
    table_entry_first = -1;
    port_write(ADDRESS_COMMAND, form == 0 || form == 4 ? COMMAND_SWAP | COMMAND_PUBLISH : COMMAND_PUBLISH);
    port_sync();

    // W from the SRAM watch, which the model then takes as the end of its pass
    do @(negedge clk_dsp); while (table_entry_first < 0);
    last = table_entry_first + 511;
    model.pass_seen_ending(last);
    markers[0] = last + offset;
    markers[1] = markers[0] + (waiting ? END_GAP : END_TURN);
    markers[2] = markers[1] + END_TURN;
    markers[3] = markers[2] + END_TURN;
    for (int j = 0; j < 4; j++) marker_cycles.push_back(markers[j]);
    read_at = waiting ? markers[0] + END_READ_LATE : last + read;
    name = $sformatf("publish by %s, first marker in cycle %s", end_form_names[form], from_end(offset));
    if (waiting) port_write(ADDRESS_COMMAND, COMMAND_SWAP);
    fork
      begin
        if (waiting) swap_command_waited(last, name);
        status_read_at(read_at, status);
      end
      watch_turns(markers, value, stale, played);
    join
    if (table_entry_last != last)
      fail($sformatf("bench: the pass wrote table entry 0 in cycle %0d and entry 511 in cycle %0d", table_entry_first,
                     table_entry_last));

    // One exchange, at the first marker from W on. A swap command that executes at W + 1 is a
    // second swap after a marker of cycle W, and merges with the pass's swap otherwise.
    second = waiting && offset == 0;
    expected = offset < 0 ? "SNNN" : second ? "NSSS" : "NNNN";
    if (played != expected)
      fail($sformatf("%s: the turns of markers 0 to 3 play %s, expected %s (N the published table, S the stale one)",
                     name, played, expected));

    // A read shows STATUS as it stood before its execution edge. update_busy falls at edge W,
    // and the pass's swap is marked pending at the same edge, so no read before the exchange
    // shows both low.
    exchange = markers[offset < 0 ? 1 : 0] + 1;
    final_exchange = second ? markers[1] + 1 : exchange;
    busy = read_at <= last;
    pending = (((form != 2 && form != 3) || read_at > last) && read_at <= exchange) ||
              (second && read_at > exchange && read_at <= final_exchange);
    active = playing ^ (read_at > exchange) ^ (second && read_at > final_exchange);
    if (!status[STATUS_UPDATE_BUSY] && !status[STATUS_SWAP_PENDING] && read_at <= final_exchange)
      fail($sformatf("STATUS read executed at %s after a %s shows update_busy 0 and swap_pending 0 before the tables exchanged (%h)",
                     from_end(read_at - last), name, status));
    else if (status[STATUS_UPDATE_BUSY] !== busy || status[STATUS_SWAP_PENDING] !== pending ||
             status[STATUS_ACTIVE_TABLE] !== active)
      fail($sformatf("STATUS read executed at %s after a %s: update_busy %b, swap_pending %b, active_table %b, expected %b, %b, %b",
                     from_end(read_at - last), name, status[STATUS_UPDATE_BUSY], status[STATUS_SWAP_PENDING],
                     status[STATUS_ACTIVE_TABLE], busy, pending, active));
    stale = played[3] == "N" ? value : played[3] == "S" ? stale : -1;
    end_cases++;
  endtask

  task automatic pass_end_swaps();
    int value;
    int stale;
    longint first_cycle;
    marker_enable = 0;
    wait_pass();
    wait_clear();
    first_cycle = model.cycle;
    frequency = 32'h0080_0000;

    // The STATUS reads lengthen clk_cfg cycles, which must stay within the interface note's range.
    end_stretch_most = CFG_SLOWEST - cfg_period - STRETCH_MARGIN;
    if (end_stretch_most <= 0.0) begin
      fail($sformatf("bench: clk_cfg at %0.3f ns leaves no room under the slowest clk_cfg of %0.3f ns to place the STATUS reads at the end of a publish",
                     cfg_period, CFG_SLOWEST));
      return;
    end
    cfg_step_longest = 0.0;

    // both tables at 1000, and pulse 0 over the whole table from position 0
    for (int i = 0; i < 512; i++) port_write(ADDRESS_DRIVE + 12'(i), 32'd1000 << 8);
    set_pulse(0, 32'd0, 32'd0, 0, 512, 32'h8000, 1, 0);
    for (int p = 1; p < 4; p++) port_write(ADDRESS_PULSE + 12'(8 * p + 4), 0);
    port_write(ADDRESS_COMMAND, COMMAND_COMMIT_PULSES);
    for (int round = 0; round < 3; round++) begin
      if (round > 0) publish();
      port_sync();
      marker_cycles.push_back(model.cycle + 20);
      wait_dsp(40);
    end

    // Each case publishes a value of its own on the entries that a turn plays, so it differs
    // from the table of the case before.
    stale = 1000;
    for (int form = 0; form < END_FORMS; form++)
      for (int offset = -1; offset <= 1; offset++)
        for (int read = -3; read <= (form < END_WAITING_FORM ? 3 : -3); read++) begin
          value = 1280 + 4 * end_cases;
          pass_end_case(form, offset, read, value, stale);
        end
    if (cfg_step_longest > CFG_SLOWEST + 0.0005)
      fail($sformatf("bench: a clk_cfg cycle of %0.3f ns at the end of a publish, over the slowest clk_cfg of %0.3f ns",
                     cfg_step_longest, CFG_SLOWEST));
    $display("publishes at the end of a pass: %0d cases over %0d clk_dsp cycles, %0d with clk_cfg cycles stretched to place the STATUS read (at most %0d, each by at most %0.3f ns, longest clk_cfg cycle %0.3f ns)",
             end_cases, model.cycle - first_cycle, end_stretched, end_stretches_most, end_stretch_most, cfg_step_longest);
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
  // A run has up to four passes of its test, each with its own seed and clk_cfg period, given
  // as +seed and +cfg_period_ns, then +seed2 and +cfg_period2_ns and so on.
  localparam realtime WATCHDOG_NS = 4000000.0;

  function automatic void seed_pass();
    seed = pass_seeds[pass_number];
    cfg_period = pass_cfg_periods[pass_number];
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h0000_0100_0000_01B3);
    if (random_state == 0) random_state = 1;
    void'(random32());
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", pass_seeds[0])) pass_seeds[0] = int'($urandom() % 1000);
    if (!$value$plusargs("period_ns=%f", dsp_period)) dsp_period = 8.333;
    if (!$value$plusargs("cfg_period_ns=%f", pass_cfg_periods[0])) pass_cfg_periods[0] = 33.333;
    for (int n = 2; n <= 4; n++) begin
      if (!$value$plusargs($sformatf("seed%0d=%%d", n), pass_seeds[pass_total])) break;
      if (!$value$plusargs($sformatf("cfg_period%0d_ns=%%f", n), pass_cfg_periods[pass_total]))
        pass_cfg_periods[pass_total] = pass_cfg_periods[0];
      pass_total++;
    end
    seed_pass();
    cfg_offset = real'(random_below(33000)) / 1000.0;
    frequency = 32'((64'd1 << 32) / 64'd600);
    turn_cycles = 600;
    adc_mode = ADC_RANDOM;
    gap_mode = GAP_NONE;
    last_marker_cycle = -1000;
    $display("run %s seed %0d, clk_dsp %0.3f ns, clk_cfg %0.3f ns starting at %0.3f ns", test_name, seed,
             dsp_period, cfg_period, cfg_offset);
    watchdog_deadline = WATCHDOG_NS;
    clocks_running = 1;

    fork
      forever begin
        #(10000.0);
        if ($realtime > watchdog_deadline) begin
          fail($sformatf("watchdog: run %s did not end a pass within %0d us", test_name, int'(WATCHDOG_NS / 1000.0)));
          finish_run();
        end
      end
    join_none

    if (test_name != "workload" && test_name != "bringup" && test_name != "registers" && test_name != "resets" &&
        test_name != "arith" && test_name != "marker" && test_name != "overrun" && test_name != "adcgap" &&
        test_name != "groups") begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
  end

  function automatic void report_rows();
    for (int r = ROW_BEFORE_EXECUTION; r < ROWS; r++)
      if (row_counts[r] > 0)
        $display("transfers %s: %0d (judged at the pins: %0d executed once, %0d twice, %0d not at all)", row_names[r],
                 row_counts[r], row_once[r], row_twice[r], row_none[r]);
    for (int r = 0; r < ROWS; r++)
      if (status_met[r] > 0)
        $display("STATUS reads met by rst_dsp_n, %s: %0d (%0d as before the reset, %0d as after it, %0d alike; %0d with masked bits %h)",
                 row_names[r], status_met[r], status_met_before[r], status_met_after[r],
                 status_met[r] - status_met_before[r] - status_met_after[r], status_met_masked[r],
                 status_met_masked_bits[r]);
    $display("edge model: %0d edge ties, lost the handshake %0d times", edge_ties, edge_losses);
  endfunction

  // Both resets are asserted, the clk_cfg period changes while they hold, and the test runs
  // again from its own power-up.
  task automatic next_pass(output bit more);
    more = pass_number + 1 < pass_total;
    if (!more) return;
    port_sync();
    marker_enable = 0;
    while (marker_hold > 0) @(posedge clk_dsp);
    wait_dsp(64);
    $display("pass %0d of run %s seed %0d ends at clk_dsp cycle %0d", pass_number + 1, test_name, seed, model.cycle);
    report_rows();
    @(negedge clk_dsp);
    rst_dsp_n = 0;
    @(negedge clk_cfg);
    rst_cfg_n = 0;
    repeat (6) @(posedge clk_cfg);
    pass_number++;
    seed_pass();
    repeat (6) @(posedge clk_cfg);
    either_active = 0;
    cfg_release_at_request = 0;
    watchdog_deadline = $realtime + WATCHDOG_NS;
    $display("pass %0d of run %s seed %0d, clk_dsp %0.3f ns, clk_cfg %0.3f ns", pass_number + 1, test_name, seed,
             dsp_period, cfg_period);
  endtask

  // Each run has its own process, which keeps every one of them small for the compiler.
  initial begin
    wait (clocks_running);
    if (test_name == "workload") begin
      bit more;
      do begin
        test_workload();
        next_pass(more);
      end while (more);
      end_run();
    end
  end

  initial begin
    wait (clocks_running);
    if (test_name == "bringup") begin
      bit more;
      do begin
        test_bringup();
        next_pass(more);
      end while (more);
      end_run();
    end
  end

  initial begin
    wait (clocks_running);
    if (test_name == "registers") begin
      bit more;
      do begin
        test_registers();
        next_pass(more);
      end while (more);
      end_run();
    end
  end

  initial begin
    wait (clocks_running);
    if (test_name == "resets") begin
      bit more;
      do begin
        test_resets();
        next_pass(more);
      end while (more);
      end_run();
    end
  end

  initial begin
    wait (clocks_running);
    if (test_name == "arith") begin
      bit more;
      do begin
        test_arith();
        next_pass(more);
      end while (more);
      end_run();
    end
  end

  initial begin
    wait (clocks_running);
    if (test_name == "marker") begin
      bit more;
      do begin
        test_marker();
        next_pass(more);
      end while (more);
      end_run();
    end
  end

  initial begin
    wait (clocks_running);
    if (test_name == "overrun") begin
      bit more;
      do begin
        test_overrun();
        next_pass(more);
      end while (more);
      end_run();
    end
  end

  initial begin
    wait (clocks_running);
    if (test_name == "adcgap") begin
      bit more;
      do begin
        test_adcgap();
        next_pass(more);
      end while (more);
      end_run();
    end
  end

  initial begin
    wait (clocks_running);
    if (test_name == "groups") begin
      bit more;
      do begin
        test_groups();
        next_pass(more);
      end while (more);
      end_run();
    end
  end

endmodule
