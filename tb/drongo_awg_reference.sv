`timescale 1ns / 1ps

package drongo_awg_reference;

  // STATUS BITS
  localparam int STATUS_OVERRUN = 0;
  localparam int STATUS_ADC_GAP = 1;
  localparam int STATUS_UPDATE_BUSY = 2;
  localparam int STATUS_SWAP_PENDING = 3;
  localparam int STATUS_PULSE_PENDING = 4;
  localparam int STATUS_FILTER_PENDING = 5;
  localparam int STATUS_CAPTURE_PENDING = 6;
  localparam int STATUS_ACTIVE_TABLE = 7;
  localparam int STATUS_CLEAR_BUSY = 8;
  localparam int STATUS_INTERVAL_RUNNING = 9;
  localparam int STATUS_DRIVE_CLIPPED = 10;
  localparam int STATUS_BITS = 11;

  // REGISTER ADDRESSES
  localparam bit [11:0] ADDRESS_ID = 12'h000;
  localparam bit [11:0] ADDRESS_CONTROL = 12'h001;
  localparam bit [11:0] ADDRESS_COMMAND = 12'h002;
  localparam bit [11:0] ADDRESS_STATUS = 12'h003;
  localparam bit [11:0] ADDRESS_UPDATE_CYCLES = 12'h004;
  localparam bit [11:0] ADDRESS_INTERVAL = 12'h005;
  localparam bit [11:0] ADDRESS_LOOP_DELAY = 12'h006;
  localparam bit [11:0] ADDRESS_GAIN = 12'h007;
  localparam bit [11:0] ADDRESS_CENTRE = 12'h008;
  localparam bit [11:0] ADDRESS_PULSE = 12'h010;
  localparam bit [11:0] ADDRESS_TAP = 12'h040;
  localparam bit [11:0] ADDRESS_TABLE = 12'h200;
  localparam bit [11:0] ADDRESS_DRIVE = 12'h400;
  localparam bit [11:0] ADDRESS_TARGET = 12'h600;

  localparam bit [7:0]  VERSION = 8'd2;

  localparam bit [31:0] COMMAND_COMMIT_PULSES = 32'h01;
  localparam bit [31:0] COMMAND_COMMIT_FILTER = 32'h02;
  localparam bit [31:0] COMMAND_COMMIT_CAPTURE = 32'h04;
  localparam bit [31:0] COMMAND_SWAP = 32'h08;
  localparam bit [31:0] COMMAND_PUBLISH = 32'h10;

  // Status changes caused by the datapath reach the register a few cycles late.
  localparam int STATUS_LAG = 8;
  localparam int STATUS_HISTORY = 4096;

  // A pass takes at least 511 + TAPS feed cycles, and an update with its start delay
  // of D + 16 fits in 600 cycles at D = 31.
  localparam int PASS_LONGEST = 600 - 47;
  localparam int PUBLISH_SHORTEST = 500;
  localparam int CLEAR_CYCLES = 512;

  localparam int PASS_NONE = 0;
  localparam int PASS_UPDATE = 1;
  localparam int PASS_PUBLISH = 2;

  typedef struct {
    bit        valid;
    bit        known;
    bit [15:0] data;
    bit        capture;
    bit [8:0]  address;
    bit        bank;
  } sample_slot;

  typedef struct {
    bit [31:0] mask;
    longint    low;
    longint    high;
  } unsure_window;

  // ARITHMETIC
  function automatic longint round_shift(longint value, int shift);
    if (shift == 0) return value;
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint saturate(longint value, int width);
    longint high;
    longint low;
    high = (longint'(1) <<< (width - 1)) - 1;
    low = -(longint'(1) <<< (width - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic longint signed_field(longint raw, int width);
    longint value;
    value = raw & ((longint'(1) <<< width) - 1);
    if (value >= (longint'(1) <<< (width - 1))) value = value - (longint'(1) <<< width);
    return value;
  endfunction

  function automatic bit [15:0] playback_sample(bit [31:0] entry, bit [15:0] fraction, bit [15:0] amplitude);
    longint first;
    longint second;
    longint interpolated;
    first = signed_field(entry[15:0], 16);
    second = signed_field(entry[31:16], 16);
    interpolated = first + round_shift(longint'(fraction) * (second - first), 16);
    return 16'(saturate(round_shift(interpolated * longint'(amplitude), 15), 16));
  endfunction

  function automatic bit [15:0] drive_sample(bit [23:0] drive);
    return 16'(saturate(round_shift(signed_field(drive, 24), 8), 16));
  endfunction

  class reference_model;
    int taps = 12;
    int errors = 0;
    bit checking = 0;
    longint cycle = 0;
    int run_length = 0;

    // REGISTER BANK
    bit        loop_enable = 0;
    bit [3:0]  interval_shadow = 0;
    bit [4:0]  delay_shadow = 0;
    bit [11:0] gain_shadow = 0;
    bit [8:0]  centre_shadow = 0;
    bit [13:0] tap_shadow [16] = '{default: 0};
    bit [31:0] position_shadow [4] = '{default: 0};
    bit [31:0] increment_shadow [4] = '{default: 0};
    bit [8:0]  start_shadow [4] = '{default: 0};
    bit [9:0]  length_shadow [4] = '{default: 0};
    bit [15:0] amplitude_shadow [4] = '{default: 0};
    bit [1:0]  control_shadow [4] = '{default: 0};
    bit        position_written [4] = '{default: 0};
    bit        pulse_pending = 0;
    bit        filter_pending = 0;
    bit        capture_pending = 0;
    bit        overrun = 0;
    bit        adc_gap = 0;
    bit        adc_gap_unknown = 0;
    longint    adc_gap_last_event = 0;
    bit        drive_clipped = 0;
    bit        drive_clipped_unknown = 0;
    bit        drive_clipped_x = 0;           // four-state runs may read X
    longint    drive_clipped_x_until = 0;
    longint    clip_low = 0;                  // cycles in which the last clipping pass can set the flag
    longint    clip_high = 0;
    bit        clip_from_unknown = 0;
    int        clipped_high = 0;
    int        clipped_low = 0;
    int        clipping_updates = 0;

    // ACTIVE SETTINGS
    bit [31:0] position [4] = '{default: 0};
    bit [31:0] increment [4] = '{default: 0};
    bit [8:0]  start [4] = '{default: 0};
    bit [9:0]  length [4] = '{default: 0};
    bit [15:0] amplitude [4] = '{default: 0};
    bit        enable [4] = '{default: 0};
    bit        capture [4] = '{default: 0};
    bit [13:0] tap [16] = '{default: 0};
    bit [11:0] gain = 0;
    bit [8:0]  centre = 0;
    int        interval_log2 = 0;
    int        loop_delay = 0;

    // PHASE AND PLAYBACK
    bit [31:0] phase = 0;
    sample_slot slots [64] = '{default: '{default: 0}};
    sample_slot tags [64] = '{default: '{default: 0}};
    bit        expect_valid = 0;
    bit        expect_known = 0;
    bit [15:0] expect_data = 0;

    // MEMORIES
    bit [31:0] table_word [2][512] = '{default: '{default: 0}};
    bit        table_known [2][512] = '{default: '{default: 0}};
    bit        active_table = 0;
    bit        swap_pending = 0;
    bit [23:0] drive_word [512] = '{default: 0};
    bit        drive_known [512] = '{default: 0};
    bit [15:0] target_word [512] = '{default: 0};
    bit        target_known [512] = '{default: 0};
    bit [21:0] bank_sum [2][512] = '{default: '{default: 0}};
    bit [8:0]  bank_count [2][512] = '{default: '{default: 0}};

    // ENTRIES OF A CUT PASS
    // The words before the last pass, and for entries that a reset cut it at, the word that
    // the pass did not leave in the model (either one may be in the memory).
    bit [23:0] drive_prior [512] = '{default: 0};
    bit        drive_prior_known [512] = '{default: 0};
    bit [31:0] table_prior [512] = '{default: 0};
    bit        table_prior_known [512] = '{default: 0};
    bit        prior_table = 0;
    bit        drive_either [512] = '{default: 0};
    bit [23:0] drive_other [512] = '{default: 0};
    bit        table_either [2][512] = '{default: '{default: 0}};
    bit [31:0] table_other [2][512] = '{default: '{default: 0}};
    int        cut_passes = 0;

    // CAPTURE AND INTERVALS
    bit [13:0] last_valid_sample = 0;
    bit        interval_running = 0;
    bit        interval_bank = 0;
    int        interval_k = 0;
    int        interval_turns = 0;
    bit        next_bank = 0;
    longint    bank_clear_low [2] = '{default: 0};
    longint    bank_clear_high [2] = '{default: 0};
    int        crossings = 0;
    int        gap_crossings = 0;
    longint    last_crossing [2][512] = '{default: '{default: 0}};
    int        same_bank_repeats [32] = '{default: 0};
    int        other_bank_repeats [32] = '{default: 0};
    int        swaps_during_clear = 0;

    // PASSES
    int        pass_kind = 0;
    longint    pass_busy_from = 0;
    longint    pass_start = 0;
    longint    pass_end_low = 0;
    longint    pass_end_high = 0;
    bit        pass_bank = 0;
    int        pass_k = 0;
    bit        pass_computed = 0;
    bit        clear_after_pass = 0;
    bit        clear_after_bank = 0;
    longint    pass_seen_end = -1;         // end of the last pass, as the bench saw it
    longint    swap_command_edge = -1;     // execution edge of a swap command waiting on that pass
    bit        clear_running = 0;
    longint    clear_start_low = 0;
    longint    clear_start_high = 0;
    longint    clear_done_low = 0;
    longint    clear_done_high = 0;
    bit        reset_clear_pending = 0;
    int        updates = 0;
    int        publishes = 0;
    int        overruns = 0;
    int        swaps = 0;
    int        error_energy_first = 0;
    int        error_energy_last = 0;
    longint    error_energy = 0;

    // STATUS HISTORY
    bit [31:0] status_value_history [STATUS_HISTORY] = '{default: 0};
    bit [31:0] status_unsure_history [STATUS_HISTORY] = '{default: 0};
    bit        status_x_history [STATUS_HISTORY] = '{default: 0};   // STATUS_DRIVE_CLIPPED may be X
    bit [31:0] status_last = 0;
    unsure_window windows [$];

    function new();
      for (int b = 0; b < 2; b++)
        for (int i = 0; i < 512; i++) begin
          last_crossing[b][i] = -1000;
          table_known[b][i] = 0;
          bank_sum[b][i] = 0;
          bank_count[b][i] = 0;
        end
      for (int i = 0; i < 512; i++) begin
        drive_known[i] = 0;
        target_known[i] = 0;
      end
      error_energy_first = -1;
      reset_state();
    endfunction

    function void fail(string message);
      errors++;
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
      $error("%s", message);
    endfunction

    // RESET
    function void reset_state();
      loop_enable = 0;
      interval_shadow = 0;
      delay_shadow = 0;
      gain_shadow = 0;
      centre_shadow = 0;
      gain = 0;
      centre = 0;
      for (int j = 0; j < 16; j++) begin
        tap_shadow[j] = 0;
        tap[j] = 0;
      end
      for (int p = 0; p < 4; p++) begin
        position_shadow[p] = 0;
        increment_shadow[p] = 0;
        start_shadow[p] = 0;
        length_shadow[p] = 0;
        amplitude_shadow[p] = 0;
        control_shadow[p] = 0;
        position_written[p] = 0;
        position[p] = 0;
        increment[p] = 0;
        start[p] = 0;
        length[p] = 0;
        amplitude[p] = 0;
        enable[p] = 0;
        capture[p] = 0;
      end
      pulse_pending = 0;
      filter_pending = 0;
      capture_pending = 0;
      overrun = 0;
      adc_gap = 0;
      adc_gap_unknown = 0;
      drive_clipped = 0;
      drive_clipped_unknown = 0;
      drive_clipped_x = 0;
      drive_clipped_x_until = 0;
      clip_low = 0;
      clip_high = -STATUS_LAG - 1;
      clip_from_unknown = 0;
      interval_log2 = 0;
      loop_delay = 0;
      phase = 0;
      for (int i = 0; i < 64; i++) begin
        slots[i] = '{default: 0};
        tags[i] = '{default: 0};
      end
      active_table = 0;
      swap_pending = 0;
      last_valid_sample = 0;
      interval_running = 0;
      interval_bank = 0;
      interval_k = 0;
      interval_turns = 0;
      next_bank = 0;
      pass_kind = PASS_NONE;
      pass_computed = 0;
      clear_after_pass = 0;
      pass_seen_end = -1;
      swap_command_edge = -1;
      clear_running = 0;
      reset_clear_pending = 1;
      for (int b = 0; b < 2; b++) begin
        bank_clear_low[b] = 64'h7fff_ffff_ffff_ffff;
        bank_clear_high[b] = 64'h7fff_ffff_ffff_ffff;
        for (int i = 0; i < 512; i++) begin
          bank_sum[b][i] = 0;
          bank_count[b][i] = 0;
        end
      end
    endfunction

    // A pass cut by the reset leaves each entry of the idle table, and of the drive for an
    // update, either as it was before the pass or as the pass writes it. An update that has not
    // read its first bin yet has written nothing.
    function void enter_reset();
      if (pass_kind != PASS_NONE) cut_passes++;
      if (pass_kind != PASS_NONE && pass_computed) begin
        for (int i = 0; i < 512; i++) begin
          cut_entry(table_word[prior_table][i], table_known[prior_table][i], table_prior[i], table_prior_known[i],
                    table_either[prior_table][i], table_other[prior_table][i]);
          if (pass_kind == PASS_UPDATE) begin
            bit [31:0] word;
            bit [31:0] other;
            word = 32'(drive_word[i]);
            cut_entry(word, drive_known[i], 32'(drive_prior[i]), drive_prior_known[i], drive_either[i], other);
            drive_other[i] = other[23:0];
          end
        end
      end
      reset_state();
    endfunction

    function void cut_entry(bit [31:0] word, inout bit known, input bit [31:0] prior, input bit prior_known,
                            output bit either, output bit [31:0] other);
      either = known && prior_known && word != prior;
      other = prior;
      if (!prior_known) known = 0;
      if (either) known = 0;
    endfunction

    // PORT READS OF CUT ENTRIES
    function bit memory_either(bit [11:0] address, output bit [31:0] other);
      other = 0;
      if (address >= ADDRESS_TABLE && address < ADDRESS_DRIVE) begin
        other = table_other[!active_table][address[8:0]];
        return table_either[!active_table][address[8:0]];
      end
      if (address >= ADDRESS_DRIVE && address < ADDRESS_TARGET) begin
        other = 32'(signed_field(drive_other[address[8:0]], 24));
        return drive_either[address[8:0]];
      end
      return 0;
    endfunction

    // Entries that neither the model knows nor a cut pass left with two candidates.
    function int unknown_entries(bit table_number);
      int count;
      count = 0;
      for (int i = 0; i < 512; i++) begin
        if (!drive_known[i] && !drive_either[i]) count++;
        if (!table_known[table_number][i] && !table_either[table_number][i]) count++;
      end
      return count;
    endfunction

    function bit [31:0] memory_candidate(bit [11:0] address);
      if (address >= ADDRESS_TABLE && address < ADDRESS_DRIVE) return table_word[!active_table][address[8:0]];
      return 32'(signed_field(drive_word[address[8:0]], 24));
    endfunction

    function void settle_memory(bit [11:0] address, bit [31:0] value);
      if (address >= ADDRESS_TABLE && address < ADDRESS_DRIVE) begin
        table_word[!active_table][address[8:0]] = value;
        table_known[!active_table][address[8:0]] = 1;
        table_either[!active_table][address[8:0]] = 0;
      end else begin
        drive_word[address[8:0]] = value[23:0];
        drive_known[address[8:0]] = 1;
        drive_either[address[8:0]] = 0;
      end
    endfunction

    // STATUS
    function bit [31:0] status_value();
      bit [31:0] value;
      value = 0;
      value[STATUS_OVERRUN] = overrun;
      value[STATUS_ADC_GAP] = adc_gap;
      value[STATUS_UPDATE_BUSY] = pass_kind != PASS_NONE && cycle >= pass_busy_from;
      value[STATUS_SWAP_PENDING] = swap_pending;
      value[STATUS_PULSE_PENDING] = pulse_pending;
      value[STATUS_FILTER_PENDING] = filter_pending;
      value[STATUS_CAPTURE_PENDING] = capture_pending;
      value[STATUS_ACTIVE_TABLE] = active_table;
      value[STATUS_CLEAR_BUSY] = clear_running;
      value[STATUS_INTERVAL_RUNNING] = interval_running;
      value[STATUS_DRIVE_CLIPPED] = drive_clipped;
      return value;
    endfunction

    function void add_window(bit [31:0] mask, longint low, longint high);
      unsure_window window;
      window.mask = mask;
      window.low = low;
      window.high = high;
      windows.push_back(window);
      for (longint c = low; c <= cycle && c <= high; c++)
        if (c > cycle - STATUS_HISTORY)
          status_unsure_history[c % STATUS_HISTORY] |= mask;
    endfunction

    function void record_status();
      bit [31:0] value;
      bit [31:0] unsure;
      value = status_value();
      if (value != status_last) add_window(value ^ status_last, cycle, cycle + STATUS_LAG);
      status_last = value;
      unsure = adc_gap_unknown ? (1 << STATUS_ADC_GAP) : 0;
      if (drive_clipped_unknown) unsure |= 1 << STATUS_DRIVE_CLIPPED;
      status_x_history[cycle % STATUS_HISTORY] = drive_clipped_x || cycle <= drive_clipped_x_until;
      for (int i = windows.size() - 1; i >= 0; i--) begin
        if (windows[i].high < cycle - 64) windows.delete(i);
        else if (windows[i].low <= cycle && cycle <= windows[i].high) unsure |= windows[i].mask;
      end
      status_value_history[cycle % STATUS_HISTORY] = value;
      status_unsure_history[cycle % STATUS_HISTORY] = unsure;
    endfunction

    // A software change is taken at once and is not a datapath transition.
    function void software_status();
      status_last = status_value();
    endfunction

    // Only STATUS_DRIVE_CLIPPED may read X, and only where a pass met entries that were never written.
    function bit status_known(logic [31:0] value, longint request, longint acknowledge, output string detail);
      longint first;
      first = request + 1;
      if (first < acknowledge - STATUS_HISTORY + 16) first = acknowledge - STATUS_HISTORY + 16;
      detail = "unknown bits";
      if ($isunknown(value & ~(32'd1 << STATUS_DRIVE_CLIPPED))) return 0;
      if (!$isunknown(value[STATUS_DRIVE_CLIPPED])) return 1;
      for (longint c = first; c <= acknowledge; c++)
        if (status_x_history[c % STATUS_HISTORY]) return 1;
      detail = $sformatf("bit %0d is X where the model knows every drive entry that the passes met", STATUS_DRIVE_CLIPPED);
      return 0;
    endfunction

    function bit status_matches(bit [31:0] value, longint request, longint acknowledge, output string detail);
      longint first;
      first = request + 1;
      if (first < acknowledge - STATUS_HISTORY + 16) first = acknowledge - STATUS_HISTORY + 16;
      if (value[31:STATUS_BITS] != 0) begin
        detail = $sformatf("unused bits set in %08h", value);
        return 0;
      end
      for (int b = 0; b < STATUS_BITS; b++) begin
        bit found;
        found = 0;
        for (longint c = first; c <= acknowledge; c++)
          if (status_unsure_history[c % STATUS_HISTORY][b] || status_value_history[c % STATUS_HISTORY][b] == value[b])
            found = 1;
        if (!found) begin
          detail = $sformatf("bit %0d is %0b, model has %0b over cycles %0d..%0d", b, value[b],
                             status_value_history[acknowledge % STATUS_HISTORY][b], first, acknowledge);
          return 0;
        end
      end
      return 1;
    endfunction

    // A STATUS read that rst_dsp_n met is judged on one side of the reset at a time. Over the
    // window each bit that holds one value and is never unsure must read it; a bit that changes
    // or is unsure in the window is masked.
    function bit status_in_window(logic [31:0] value, longint first, longint last, output bit [31:0] masked,
                                  output string detail);
      bit [31:0] ones;
      bit [31:0] zeros;
      bit [31:0] unsure;
      bit        x_allowed;
      masked = 0;
      if (first < cycle - STATUS_HISTORY + 16) first = cycle - STATUS_HISTORY + 16;
      if (last > cycle) last = cycle;
      if (first > last) begin
        detail = "no cycle in the window";
        return 0;
      end
      if ($isunknown(value & ~(32'd1 << STATUS_DRIVE_CLIPPED))) begin
        detail = "unknown bits";
        return 0;
      end
      if (value[31:STATUS_BITS] != 0) begin
        detail = $sformatf("unused bits set in %08h", value);
        return 0;
      end
      ones = 0;
      zeros = 0;
      unsure = 0;
      x_allowed = 0;
      for (longint c = first; c <= last; c++) begin
        ones |= status_value_history[c % STATUS_HISTORY];
        zeros |= ~status_value_history[c % STATUS_HISTORY];
        unsure |= status_unsure_history[c % STATUS_HISTORY];
        x_allowed |= status_x_history[c % STATUS_HISTORY];
      end
      masked = (unsure | (ones & zeros)) & ((32'd1 << STATUS_BITS) - 1);
      if ($isunknown(value[STATUS_DRIVE_CLIPPED])) begin
        if (!x_allowed) begin
          detail = $sformatf("bit %0d is X where the model knows every drive entry that the passes met",
                             STATUS_DRIVE_CLIPPED);
          return 0;
        end
        masked[STATUS_DRIVE_CLIPPED] = 1;
      end
      for (int b = 0; b < STATUS_BITS; b++)
        if (!masked[b] && value[b] !== ones[b]) begin
          detail = $sformatf("bit %0d is %0b, model has %0b over cycles %0d..%0d", b, value[b], ones[b], first, last);
          return 0;
        end
      detail = "";
      return 1;
    endfunction

    // MARKER QUESTIONS
    function bit bank_clear_at(int bank, longint c, output bit ambiguous);
      ambiguous = c >= bank_clear_low[bank] && c < bank_clear_high[bank];
      return c >= bank_clear_high[bank];
    endfunction

    // True where the outcome of a marker in cycle c would depend on internal timing.
    function bit marker_ambiguous(longint c);
      bit ambiguous0;
      bit ambiguous1;
      bit clear0;
      bit clear1;
      if (pass_kind != PASS_NONE && c >= pass_end_low && c < pass_end_high) return 1;
      // A marker that ends an interval for a cleared loop_enable during a pass may or may not be an overrun.
      if (interval_running && !loop_enable && pass_kind != PASS_NONE && c >= pass_busy_from) return 1;
      if (!interval_running && loop_enable) begin
        clear0 = bank_clear_at(0, c, ambiguous0);
        clear1 = bank_clear_at(1, c, ambiguous1);
        if ((ambiguous0 && (clear1 || ambiguous1)) || (ambiguous1 && (clear0 || ambiguous0))) return 1;
      end
      return 0;
    endfunction

    function bit pass_running_at(longint c);
      if (pass_kind == PASS_NONE) return 0;
      if (c < pass_busy_from) return 0;
      if (c >= pass_end_low && c < pass_end_high)
        fail($sformatf("bench: marker in the uncertain end of a pass (%0d..%0d)", pass_end_low, pass_end_high));
      return c < pass_end_high;
    endfunction

    function bit pass_surely_running(longint low, longint high);
      return pass_kind != PASS_NONE && low >= pass_busy_from + 4 && high < pass_end_low;
    endfunction

    // The testbench may settle the end of a pass from the cycle c of its last table write, as
    // the SRAM enables show it. A marker in cycle c then finds the pass ended with its swap
    // pending, and one in cycle c - 1 finds it running.
    function void pass_seen_ending(longint c);
      if (pass_kind == PASS_NONE || c < pass_end_low || c > pass_end_high || c <= cycle)
        fail($sformatf("bench: a pass seen ending in cycle %0d, where the model allows %0d..%0d", c, pass_end_low,
                       pass_end_high));
      pass_end_low = c;
      pass_end_high = c;
      pass_seen_end = c;
    endfunction

    // Whether update_busy is known after this cycle's edge, for a transfer that waits on it. It
    // is known during a pass whose end the bench has settled and after that pass while nothing
    // else can raise it: no interval runs, the loop is off and no bank clear runs.
    function bit engine_known(output bit busy);
      busy = pass_kind != PASS_NONE;
      if (pass_seen_end < 0) return 0;
      if (busy) return pass_end_low == pass_end_high && cycle >= pass_busy_from + 4;
      return !interval_running && !loop_enable && !clear_running;
    endfunction

    // A swap command raised during a pass whose end W is settled executes at edge W + 1, so
    // its swap is marked pending there and not at its acknowledge.
    function void swap_command_waits();
      if (pass_kind == PASS_NONE || pass_end_low != pass_end_high)
        fail("bench: a swap command waits on a pass whose end is not settled");
      else if (swap_command_edge >= 0)
        fail("bench: a second swap command waits on the same pass");
      swap_command_edge = pass_end_high + 1;
    endfunction

    // CLK_DSP EDGE
    function void dsp_edge(bit in_reset, bit marker, bit [31:0] frequency, bit [13:0] adc_data, bit adc_valid);
      sample_slot slot;
      cycle++;
      if (in_reset) begin
        enter_reset();
        run_length = 0;
        tags[cycle % 64] = '{default: 0};
        expect_valid = 0;
        expect_known = 1;
        expect_data = 0;
        clear_running = 1;
        // The clear is exact at the edge, so no change or pass window carries into the reset.
        windows.delete();
        status_last = status_value();
        record_status();
        return;
      end
      run_length++;

      // post-reset bank clear
      if (reset_clear_pending) begin
        reset_clear_pending = 0;
        start_clear(2'b11, cycle, cycle + 4);
      end

      // scheduled pass and clear events
      if (pass_kind == PASS_UPDATE && !pass_computed && cycle >= pass_start) compute_pass();
      if (pass_kind != PASS_NONE && cycle >= pass_end_high) finish_pass();
      if (clear_running && cycle >= clear_done_high) clear_running = 0;
      if (cycle == swap_command_edge) swap_pending = 1;

      // marker and phase
      if (marker) apply_marker();
      else phase = phase + frequency;

      // sample of this cycle, on the pins seven cycles later
      form_sample(slot);
      slot.valid = 1;
      slots[(cycle + 7) % 64] = slot;

      expect_valid = run_length >= 8;
      slot = slots[cycle % 64];
      if (expect_valid) begin
        expect_known = slot.known;
        expect_data = slot.data;
        tags[cycle % 64] = slot;
      end else begin
        expect_known = 1;
        expect_data = 0;
        tags[cycle % 64] = '{default: 0};
      end

      capture_step(adc_data, adc_valid);
      record_status();
    endfunction

    function void form_sample(output sample_slot slot);
      bit [31:0] offset;
      bit [8:0] address;
      int winner;
      slot = '{default: 0};
      slot.known = 1;
      winner = -1;
      for (int p = 3; p >= 0; p--) begin
        bit [31:0] candidate;
        candidate = phase - position[p];
        if (enable[p] && {32'd0, candidate} < ({54'd0, length[p]} << 23)) begin
          winner = p;
          offset = candidate;
        end
      end
      if (winner < 0) return;
      address = 9'(start[winner] + offset[31:23]);
      slot.address = address;
      slot.known = table_known[active_table][address];
      slot.data = playback_sample(table_word[active_table][address], offset[22:7], amplitude[winner]);
      slot.capture = interval_running && capture[winner];
      slot.bank = interval_bank;
    endfunction

    function void apply_marker();
      // pulse group and positions
      if (pulse_pending) begin
        for (int p = 0; p < 4; p++) begin
          increment[p] = increment_shadow[p];
          start[p] = start_shadow[p];
          length[p] = length_shadow[p];
          amplitude[p] = amplitude_shadow[p];
          enable[p] = control_shadow[p][0];
          capture[p] = control_shadow[p][1];
          if (position_written[p]) position[p] = position_shadow[p];
          else position[p] = position[p] + increment[p];
          position_written[p] = 0;
        end
        pulse_pending = 0;
      end else begin
        for (int p = 0; p < 4; p++) position[p] = position[p] + increment[p];
      end

      // table swap
      if (swap_pending && !pass_running_at(cycle)) begin
        active_table = !active_table;
        swap_pending = 0;
        swaps++;
        if (clear_running) swaps_during_clear++;
      end

      phase = 0;
      marker_intervals();
    endfunction

    function void marker_intervals();
      bit ended_bank;
      int ended_k;
      bit ambiguous;
      bit clear0;
      bit clear1;
      if (interval_running) begin
        interval_turns++;
        if (!loop_enable) begin
          if (pass_running_at(cycle)) fail("bench: loop disabled at a marker during a pass");
          interval_running = 0;
          clear_after(interval_bank, cycle + 1, cycle + loop_delay + 24);
        end else if (interval_turns == (1 << interval_k)) begin
          if (pass_running_at(cycle)) begin
            overrun = 1;
            overruns++;
            interval_running = 0;
            clear_after_pass = 1;
            clear_after_bank = interval_bank;
            bank_clear_low[interval_bank] = 64'h7fff_ffff_ffff_ffff;
            bank_clear_high[interval_bank] = 64'h7fff_ffff_ffff_ffff;
          end else begin
            // A capture group applied at this marker gives the update its start delay.
            ended_bank = interval_bank;
            ended_k = interval_k;
            start_interval(!interval_bank);
            start_update(ended_bank, ended_k);
          end
        end
      end else if (loop_enable) begin
        clear0 = bank_clear_at(0, cycle, ambiguous);
        clear1 = bank_clear_at(1, cycle, ambiguous);
        if (clear0 && clear1) start_interval(next_bank);
      end
    endfunction

    function void start_interval(bit bank);
      if (capture_pending) begin
        interval_log2 = interval_shadow;
        loop_delay = delay_shadow;
        capture_pending = 0;
      end
      interval_running = 1;
      interval_bank = bank;
      interval_k = interval_log2;
      interval_turns = 0;
      next_bank = !bank;
      for (int i = 0; i < 512; i++) begin
        bank_sum[bank][i] = 0;
        bank_count[bank][i] = 0;
      end
      bank_clear_low[bank] = 64'h7fff_ffff_ffff_ffff;
      bank_clear_high[bank] = 64'h7fff_ffff_ffff_ffff;
    endfunction

    function void start_update(bit bank, int k);
      pass_kind = PASS_UPDATE;
      pass_seen_end = -1;
      pass_busy_from = cycle;
      pass_start = cycle + loop_delay + 16;
      pass_end_low = pass_start + 509 + taps;
      pass_end_high = cycle + loop_delay + 16 + PASS_LONGEST;
      pass_bank = bank;
      pass_k = k;
      pass_computed = 0;
      bank_clear_low[bank] = pass_end_low;
      bank_clear_high[bank] = pass_end_high;
      add_window((1 << STATUS_UPDATE_BUSY) | (1 << STATUS_SWAP_PENDING), pass_end_low, pass_end_high + STATUS_LAG);
    endfunction

    function void start_publish(longint request, longint acknowledge);
      longint earliest;
      earliest = request;
      if (pass_kind != PASS_NONE) begin
        if (pass_end_low > earliest) earliest = pass_end_low;
        if (!pass_computed) compute_pass();
        finish_pass();
      end
      pass_kind = PASS_PUBLISH;
      pass_seen_end = -1;
      pass_busy_from = acknowledge;
      pass_end_low = earliest + PUBLISH_SHORTEST;
      pass_end_high = acknowledge + PASS_LONGEST + 4;
      pass_computed = 0;
      add_window(1 << STATUS_UPDATE_BUSY, request, acknowledge + STATUS_LAG);
      add_window((1 << STATUS_UPDATE_BUSY) | (1 << STATUS_SWAP_PENDING), pass_end_low, pass_end_high + STATUS_LAG);
      compute_pass();
    endfunction

    function void clear_after(bit bank, longint start_low, longint start_high);
      bank_clear_low[bank] = start_low + CLEAR_CYCLES;
      bank_clear_high[bank] = start_high + CLEAR_CYCLES + 8;
      start_clear(bank ? 2'b10 : 2'b01, start_low, start_high);
    endfunction

    function void start_clear(bit [1:0] mask, longint start_low, longint start_high);
      clear_running = 1;
      clear_start_low = start_low;
      clear_start_high = start_high;
      clear_done_low = start_low + CLEAR_CYCLES;
      clear_done_high = start_high + CLEAR_CYCLES + 8;
      for (int b = 0; b < 2; b++)
        if (mask[b]) begin
          bank_clear_low[b] = clear_done_low;
          bank_clear_high[b] = clear_done_high;
        end
      // Whether a clear pass also raises update_busy is left open, so that bit is not judged meanwhile.
      // The clear after rst_dsp_n is busy from the reset on, so only its end is unsure.
      if (mask == 2'b11) add_window(1 << STATUS_CLEAR_BUSY, clear_done_low - 1, clear_done_high + STATUS_LAG);
      else add_window((1 << STATUS_CLEAR_BUSY) | (1 << STATUS_UPDATE_BUSY), start_low - 1, clear_done_high + STATUS_LAG);
    endfunction

    function void finish_pass();
      pass_kind = PASS_NONE;
      swap_pending = 1;
      if (clear_after_pass) begin
        clear_after_pass = 0;
        clear_after(clear_after_bank, pass_end_low, pass_end_high);
      end
    endfunction

    // UPDATE AND PUBLISH
    function void compute_pass();
      longint error_value [512];
      bit error_known [512];
      bit idle;
      longint energy;
      pass_computed = 1;
      idle = !active_table;
      prior_table = idle;
      for (int i = 0; i < 512; i++) begin
        drive_prior[i] = drive_word[i];
        drive_prior_known[i] = drive_known[i];
        table_prior[i] = table_word[idle][i];
        table_prior_known[i] = table_known[idle][i];
      end
      if (filter_pending) begin
        for (int j = 0; j < 16; j++) tap[j] = tap_shadow[j];
        gain = gain_shadow;
        centre = centre_shadow;
        filter_pending = 0;
      end
      energy = 0;
      for (int b = 0; b < 512; b++) begin
        error_value[b] = 0;
        error_known[b] = 1;
        if (pass_kind == PASS_UPDATE && bank_count[pass_bank][b] == 9'(1 << pass_k)) begin
          longint mean;
          mean = round_shift(signed_field(bank_sum[pass_bank][b], 22), pass_k);
          error_value[b] = saturate(signed_field(target_word[b], 16) - mean, 16);
          error_known[b] = target_known[b];
          energy += error_value[b] * error_value[b];
        end
      end
      if (pass_kind == PASS_UPDATE) begin
        int sure_clips;
        int open_clips;
        sure_clips = 0;
        open_clips = 0;
        updates++;
        error_energy = energy;
        for (int b = 0; b < 512; b++) begin
          bank_sum[pass_bank][b] = 0;
          bank_count[pass_bank][b] = 0;
        end
        for (int i = 0; i < 512; i++) begin
          longint accumulator;
          longint filtered;
          longint sum;
          bit known;
          accumulator = 0;
          known = drive_known[i];
          for (int j = 0; j < taps; j++) begin
            int index;
            index = (i + int'(centre) - j) & 511;
            accumulator += signed_field(tap[j], 14) * error_value[index];
            if (!error_known[index]) known = 0;
          end
          filtered = saturate(round_shift(accumulator, 13), 16);
          sum = signed_field(drive_word[i], 24) + round_shift(longint'(gain) * filtered, 4);
          drive_word[i] = 24'(saturate(sum, 24));
          if (!known) open_clips++;
          else if (sum != saturate(sum, 24)) begin
            sure_clips++;
            if (sum > 0) clipped_high++;
            else clipped_low++;
          end
          drive_known[i] = known;
          drive_either[i] = 0;
        end
        if (sure_clips > 0) clipping_updates++;
        update_clip_flag(sure_clips > 0, open_clips > 0);
      end else begin
        publishes++;
      end
      for (int i = 0; i < 512; i++) begin
        int next;
        next = (i + 1) & 511;
        table_word[idle][i] = {drive_sample(drive_word[next]), drive_sample(drive_word[i])};
        table_known[idle][i] = drive_known[i] && drive_known[next];
        table_either[idle][i] = 0;
      end
    endfunction

    // DRIVE CLIP FLAG
    // The model takes a whole pass at its start, while the design sets the flag at the first
    // clipped entry, so the bit is open until the pass has surely ended. An entry that the
    // model does not know may or may not clip, and in four-state runs an entry that was never
    // written reads X and makes the flag X.
    function void update_clip_flag(bit sure, bit open);
      if (!sure && !open) return;
      clip_low = cycle;
      clip_high = pass_end_high;
      clip_from_unknown = open;
      if (sure) begin
        if (!drive_clipped || drive_clipped_unknown)
          add_window(1 << STATUS_DRIVE_CLIPPED, cycle, pass_end_high + STATUS_LAG);
        if (drive_clipped_x) drive_clipped_x_until = pass_end_high + STATUS_LAG;
        drive_clipped = 1;
        drive_clipped_unknown = 0;
        drive_clipped_x = 0;
      end else if (!drive_clipped || drive_clipped_unknown) begin
        drive_clipped_unknown = 1;
        drive_clipped_x = 1;
      end
    endfunction

    // A clip of a pass that runs during the transfer may come before or after the clear, so
    // the bit then stays open until a later pass sets it again.
    function void clear_clip_flag(longint request, longint acknowledge);
      if (clip_high + STATUS_LAG >= request && clip_low <= acknowledge) begin
        drive_clipped_unknown = 1;
        if (clip_from_unknown) drive_clipped_x = 1;
      end else begin
        drive_clipped = 0;
        drive_clipped_unknown = 0;
        drive_clipped_x = 0;
      end
    endfunction

    // CAPTURE
    function bit crossing_at(longint a);
      sample_slot now_tag;
      sample_slot before_tag;
      now_tag = tags[(a - loop_delay) % 64];
      before_tag = tags[(a - loop_delay - 1) % 64];
      return now_tag.capture && (!before_tag.capture || now_tag.address != before_tag.address);
    endfunction

    function void capture_step(bit [13:0] adc_data, bit adc_valid);
      bit [13:0] sample;
      sample_slot now_tag;
      sample = adc_valid ? adc_data : last_valid_sample;
      if (adc_valid) last_valid_sample = adc_data;
      if (cycle < loop_delay + 2) return;
      if (!crossing_at(cycle)) return;
      now_tag = tags[(cycle - loop_delay) % 64];
      crossings++;
      if (cycle - last_crossing[now_tag.bank][now_tag.address] < 32)
        same_bank_repeats[cycle - last_crossing[now_tag.bank][now_tag.address]]++;
      if (cycle - last_crossing[!now_tag.bank][now_tag.address] < 32)
        other_bank_repeats[cycle - last_crossing[!now_tag.bank][now_tag.address]]++;
      last_crossing[now_tag.bank][now_tag.address] = cycle;
      bank_sum[now_tag.bank][now_tag.address] = 22'(bank_sum[now_tag.bank][now_tag.address] + 22'(signed_field(sample, 14)));
      if (bank_count[now_tag.bank][now_tag.address] != 511)
        bank_count[now_tag.bank][now_tag.address] = bank_count[now_tag.bank][now_tag.address] + 1;
      if (!adc_valid) begin
        adc_gap = 1;
        adc_gap_unknown = 0;
        adc_gap_last_event = cycle;
        gap_crossings++;
      end
    endfunction

    // REGISTER PORT
    function bit is_memory(bit [11:0] address);
      return address >= ADDRESS_TABLE && address < 12'h800;
    endfunction

    function bit [31:0] read_register(bit [11:0] address, output bit known);
      int p;
      known = 1;
      if (address >= ADDRESS_TABLE && address < ADDRESS_DRIVE) begin
        known = table_known[!active_table][address[8:0]];
        return table_word[!active_table][address[8:0]];
      end
      if (address >= ADDRESS_DRIVE && address < ADDRESS_TARGET) begin
        known = drive_known[address[8:0]];
        return 32'(signed_field(drive_word[address[8:0]], 24));
      end
      if (address >= ADDRESS_TARGET && address < 12'h800) begin
        known = target_known[address[8:0]];
        return 32'(signed_field(target_word[address[8:0]], 16));
      end
      if (address >= ADDRESS_TAP && address < ADDRESS_TAP + 12'(taps)) return 32'(tap_shadow[address - ADDRESS_TAP]);
      if (address >= ADDRESS_PULSE && address < ADDRESS_PULSE + 12'h20 && address[2:0] <= 4) begin
        p = (address - ADDRESS_PULSE) >> 3;
        case (address[2:0])
          3'd0: return position_shadow[p];
          3'd1: return increment_shadow[p];
          3'd2: return {6'd0, length_shadow[p], 7'd0, start_shadow[p]};
          3'd3: return {16'd0, amplitude_shadow[p]};
          default: return {30'd0, control_shadow[p]};
        endcase
      end
      case (address)
        ADDRESS_ID: return {16'hDA57, VERSION, 8'(taps)};
        ADDRESS_CONTROL: return {31'd0, loop_enable};
        ADDRESS_INTERVAL: return {28'd0, interval_shadow};
        ADDRESS_LOOP_DELAY: return {27'd0, delay_shadow};
        ADDRESS_GAIN: return {20'd0, gain_shadow};
        ADDRESS_CENTRE: return {23'd0, centre_shadow};
        default: return 0;
      endcase
    endfunction

    function void write_register(bit [11:0] address, bit [31:0] data, longint request, longint acknowledge);
      int p;
      if (address >= ADDRESS_TABLE && address < ADDRESS_DRIVE) begin
        table_word[!active_table][address[8:0]] = data;
        table_known[!active_table][address[8:0]] = 1;
        table_either[!active_table][address[8:0]] = 0;
      end else if (address >= ADDRESS_DRIVE && address < ADDRESS_TARGET) begin
        drive_word[address[8:0]] = data[23:0];
        drive_known[address[8:0]] = 1;
        drive_either[address[8:0]] = 0;
      end else if (address >= ADDRESS_TARGET && address < 12'h800) begin
        target_word[address[8:0]] = data[15:0];
        target_known[address[8:0]] = 1;
      end else if (address >= ADDRESS_TAP && address < ADDRESS_TAP + 12'(taps)) begin
        tap_shadow[address - ADDRESS_TAP] = data[13:0];
      end else if (address >= ADDRESS_PULSE && address < ADDRESS_PULSE + 12'h20 && address[2:0] <= 4) begin
        p = (address - ADDRESS_PULSE) >> 3;
        case (address[2:0])
          3'd0: begin
            position_shadow[p] = data;
            position_written[p] = 1;
          end
          3'd1: increment_shadow[p] = data;
          3'd2: begin
            start_shadow[p] = data[8:0];
            length_shadow[p] = data[25:16] > 512 ? 10'd512 : data[25:16];
          end
          3'd3: amplitude_shadow[p] = data[15:0];
          default: control_shadow[p] = data[1:0];
        endcase
      end else begin
        case (address)
          ADDRESS_CONTROL: loop_enable = data[0];
          ADDRESS_INTERVAL: interval_shadow = data[3:0] > 8 ? 4'd8 : data[3:0];
          ADDRESS_LOOP_DELAY: delay_shadow = data[4:0];
          ADDRESS_GAIN: gain_shadow = data[11:0];
          ADDRESS_CENTRE: centre_shadow = data[8:0];
          ADDRESS_STATUS: begin
            if (data[0]) overrun = 0;
            // A gap event during the transfer may come before or after the clear, so the bit
            // stays open until the next event sets it again.
            if (data[1]) begin
              adc_gap_unknown = adc_gap_last_event > request - 16 && adc_gap_last_event > 0;
              adc_gap = adc_gap_unknown;
            end
            if (data[STATUS_DRIVE_CLIPPED]) clear_clip_flag(request, acknowledge);
          end
          ADDRESS_COMMAND: begin
            if (data[0]) pulse_pending = 1;
            if (data[1]) filter_pending = 1;
            if (data[2]) capture_pending = 1;
            if (data[3] && swap_command_edge < 0) begin
              swap_pending = 1;
            end else if (data[3]) begin
              if (acknowledge <= swap_command_edge)
                fail($sformatf("a swap command that waits on a pass is acknowledged in cycle %0d, by its execution edge %0d",
                               acknowledge, swap_command_edge));
              swap_command_edge = -1;
            end
            if (data[4]) start_publish(request, acknowledge);
          end
          default: ;
        endcase
      end
      software_status();
    endfunction

  endclass

endpackage
