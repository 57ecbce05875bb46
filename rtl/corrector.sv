// Averaging intervals and the update and publish passes that rebuild the idle playback table.
module corrector #(
  parameter int TAPS = 13
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               marker,
  input  logic               loop_enable,
  input  logic [3:0]         interval_log2_shadow,
  input  logic [4:0]         loop_delay_shadow,
  input  logic               capture_pending,
  output logic               capture_applied,
  input  logic [TAPS*14-1:0] tap_shadow,
  input  logic [11:0]        gain_shadow,
  input  logic [8:0]         centre_shadow,
  input  logic               filter_pending,
  output logic               filter_applied,
  input  logic               publish_request,
  output logic               interval_next_running,
  output logic               interval_next_bank,
  output logic [4:0]         loop_delay,
  output logic               read_enable,
  output logic               read_bank,
  output logic [8:0]         read_address,
  output logic               read_clear,
  input  logic [31:0]        read_word,
  output logic               clear_start,
  output logic [1:0]         clear_mask,
  input  logic               clear_busy,
  output logic               table_write_enable,
  output logic [8:0]         table_write_address,
  output logic [31:0]        table_write_data,
  output logic               swap_request,
  output logic               engine_busy,
  output logic               overrun_event,
  output logic               drive_clip_event,   // an update pass's drive entry clipped
  output logic [15:0]        update_cycles,
  output logic               interval_running,
  input  logic               port_strobe,
  input  logic [1:0]         port_select,
  input  logic               port_write,
  input  logic [8:0]         port_address,
  input  logic [31:0]        port_wdata,
  output logic [31:0]        drive_port_rdata,
  output logic [31:0]        target_port_rdata
);

  localparam int SUM_WIDTH = 29 + $clog2(TAPS + 1);
  localparam int FEED_LAST = 510 + TAPS;

  // INTERVAL DECISION AT A MARKER

  logic [3:0] interval_log2;        // k of the running interval
  logic [7:0] turns_left;
  logic       interval_bank;        // accumulating bank, or the next one when idle
  logic [1:0] bank_dirty;
  logic       clear_waiting;
  logic       banks_clear;
  logic       interval_ending;
  logic       interval_start;
  logic       update_request;
  logic       interval_abandon;
  logic       capture_take;
  logic [3:0] next_log2;
  logic [4:0] next_delay;

  assign banks_clear = (bank_dirty == 2'b00) & !clear_busy & !clear_waiting;
  assign interval_ending = interval_running & ((turns_left == 8'd0) | !loop_enable);

  // The scheduler tags samples with these in the marker cycle, so they are
  // formed from registers and the inputs of that cycle only.
  assign interval_next_running = interval_running ? (!interval_ending | (loop_enable & !engine_busy)) : (loop_enable & banks_clear);
  assign interval_next_bank = interval_bank ^ interval_ending;

  assign interval_start = marker & interval_next_running & (interval_ending | !interval_running);
  assign update_request = marker & interval_ending & interval_next_running;
  assign interval_abandon = marker & interval_ending & !interval_next_running;
  assign capture_take = interval_start & capture_pending;
  assign next_log2 = capture_take ? interval_log2_shadow : interval_log2;
  assign next_delay = capture_take ? loop_delay_shadow : loop_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interval_running <= 1'b0;
      interval_bank <= 1'b0;
      interval_log2 <= '0;
      loop_delay <= '0;
      turns_left <= '0;
      capture_applied <= 1'b0;
      overrun_event <= 1'b0;
    end else begin
      capture_applied <= capture_take;
      overrun_event <= marker & interval_ending & engine_busy;
      interval_log2 <= next_log2;
      loop_delay <= next_delay;
      if (marker) begin
        interval_running <= interval_next_running;
        interval_bank <= interval_next_bank;
      end
      if (interval_start) begin
        turns_left <= 8'((9'd1 << next_log2) - 9'd1);
      end else if (marker & interval_running) begin
        turns_left <= turns_left - 8'd1;
      end
    end
  end

  // PASS SCHEDULING

  logic       update_waiting;
  logic [5:0] start_count;
  logic [3:0] update_log2;          // k of the completed interval
  logic       publish_pending;
  logic       pass_running;
  logic       pass_publish;
  logic       begin_update;
  logic       begin_publish;
  logic       begin_pass;
  logic       filter_take;
  logic       table_final;
  logic       table_write_last;
  logic       update_waiting_next;
  logic       publish_pending_next;
  logic       pass_running_next;

  assign begin_update = update_waiting & (start_count == 6'd0);
  assign begin_publish = publish_pending & !update_waiting & !pass_running;
  assign begin_pass = begin_update | begin_publish;
  assign filter_take = begin_pass & filter_pending;

  assign update_waiting_next = update_request | (update_waiting & !begin_update);
  assign publish_pending_next = publish_request | (publish_pending & !begin_publish);
  assign pass_running_next = begin_pass | (pass_running & !table_write_last);

  // A pass's swap is requested in the cycle in which table_write_last ends
  // the pass, so the scheduler marks it pending at the same edge at which
  // engine_busy falls: no marker and no STATUS read finds the pass ended
  // without its swap pending.
  // A marker of pin cycle c is seen in cycle c + 1. start_count then runs
  // out in cycle c + D + 14, so the first update read reaches the bank at
  // the edge that ends cycle c + D + 16.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_waiting <= 1'b0;
      start_count <= '0;
      read_bank <= 1'b0;
      update_log2 <= '0;
      publish_pending <= 1'b0;
      pass_running <= 1'b0;
      pass_publish <= 1'b0;
      engine_busy <= 1'b0;
      filter_applied <= 1'b0;
      swap_request <= 1'b0;
    end else begin
      update_waiting <= update_waiting_next;
      publish_pending <= publish_pending_next;
      pass_running <= pass_running_next;
      engine_busy <= update_waiting_next | publish_pending_next | pass_running_next;
      filter_applied <= filter_take;
      swap_request <= table_final;
      if (update_request) begin
        start_count <= 6'(next_delay) + 6'd12;
        read_bank <= interval_bank;
        update_log2 <= interval_log2;
      end else if (update_waiting & !begin_update) begin
        start_count <= start_count - 6'd1;
      end
      if (begin_pass) begin
        pass_publish <= begin_publish;
      end
    end
  end

  // FILTER GROUP

  logic [11:0] gain;
  logic [8:0]  centre;
  logic [8:0]  centre_next;

  assign centre_next = filter_take ? centre_shadow : centre;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain <= '0;
      centre <= '0;
    end else if (filter_take) begin
      gain <= gain_shadow;
      centre <= centre_shadow;
    end
  end

  // FEED SEQUENCE

  logic       feeding;
  logic [9:0] feed_count;
  logic [8:0] feed_address;
  logic [8:0] expected_count;      // 2^k
  logic [7:0] half_mask;           // 2^(k-1), 0 for k = 0
  logic [9:0] cycle_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feeding <= 1'b0;
      feed_count <= '0;
      feed_address <= '0;
      expected_count <= '0;
      half_mask <= '0;
      cycle_count <= '0;
      update_cycles <= '0;
    end else begin
      if (begin_pass) begin
        feeding <= 1'b1;
        feed_count <= '0;
        feed_address <= centre_next - 9'(TAPS - 1);
        expected_count <= 9'd1 << update_log2;
        half_mask <= 8'((9'd1 << update_log2) >> 1);
      end else if (feeding) begin
        feeding <= (feed_count != 10'(FEED_LAST));
        feed_count <= feed_count + 10'd1;
        feed_address <= feed_address + 9'd1;
      end
      if (begin_pass) begin
        cycle_count <= '0;
      end else if (pass_running) begin
        cycle_count <= cycle_count + 10'd1;
      end
      if (table_write_last) begin
        update_cycles <= 16'(cycle_count);
      end
    end
  end

  // FEED ISSUE AND MEMORY READ

  logic       issue_fresh;
  logic       issue_refeed;
  logic       issue_store;
  logic       issue_output;
  logic [8:0] issue_index;
  logic       read1_fresh;
  logic       read1_bank;
  logic       read1_refeed;
  logic       read1_store;
  logic       read1_output;
  logic [8:0] read1_index;
  logic       read2_fresh;
  logic       read2_bank;
  logic       read2_refeed;
  logic       read2_store;
  logic       read2_output;
  logic [8:0] read2_index;

  always_ff @(posedge clk) begin
    read_address <= feed_address;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      issue_fresh <= 1'b0;
      issue_refeed <= 1'b0;
      issue_store <= 1'b0;
      issue_output <= 1'b0;
      issue_index <= '0;
      read1_fresh <= 1'b0;
      read1_bank <= 1'b0;
      read1_refeed <= 1'b0;
      read1_store <= 1'b0;
      read1_output <= 1'b0;
      read1_index <= '0;
      read2_fresh <= 1'b0;
      read2_bank <= 1'b0;
      read2_refeed <= 1'b0;
      read2_store <= 1'b0;
      read2_output <= 1'b0;
      read2_index <= '0;
    end else begin
      read_enable <= feeding & !pass_publish & !feed_count[9];
      issue_fresh <= feeding & !feed_count[9];
      issue_refeed <= feeding & feed_count[9];
      issue_store <= feeding & (feed_count < 10'(TAPS - 1));
      issue_output <= feeding & (feed_count >= 10'(TAPS - 1));
      issue_index <= feed_count[8:0] - 9'(TAPS - 1);
      read1_fresh <= issue_fresh;
      read1_bank <= read_enable;
      read1_refeed <= issue_refeed;
      read1_store <= issue_store;
      read1_output <= issue_output;
      read1_index <= issue_index;
      read2_fresh <= read1_fresh;
      read2_bank <= read1_bank;
      read2_refeed <= read1_refeed;
      read2_store <= read1_store;
      read2_output <= read1_output;
      read2_index <= read1_index;
    end
  end

  // The bank word is zeroed behind every update read.
  assign read_clear = read_enable;

  // STAGE 1: ERROR

  logic [15:0] target_read_data;   // one register per macro output bit
  logic [21:0] bank_sum;
  logic [8:0]  bank_count;
  logic [21:0] mean_floor;
  logic        mean_round;
  logic [23:0] error_wide;
  logic [15:0] error_saturated;
  logic [15:0] error_next;

  assign bank_sum = read_word[21:0];
  assign bank_count = read_word[30:22];

  // rnd_k(sum) is floor(sum / 2^k) plus bit k-1 of sum, so the subtraction
  // takes the round bit as a carry.
  assign mean_floor = $signed(bank_sum) >>> update_log2;
  assign mean_round = (bank_sum[7:0] & half_mask) != 8'd0;
  assign error_wide = {{8{target_read_data[15]}}, target_read_data} - {{2{mean_floor[21]}}, mean_floor} - 24'(mean_round);
  assign error_saturated = ((error_wide[23:15] == 9'h000) | (error_wide[23:15] == 9'h1FF)) ? error_wide[15:0] : {error_wide[23], {15{!error_wide[23]}}};
  assign error_next = (read2_bank & (bank_count == expected_count)) ? error_saturated : 16'd0;

  logic       stage1_output;
  logic [8:0] stage1_index;

  always_ff @(posedge clk) begin
    stage1_index <= read2_index;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_output <= 1'b0;
    end else begin
      stage1_output <= read2_output;
    end
  end

  // STAGE 2: FILTER

  logic [SUM_WIDTH-14:0] y_wide;

  inverse_filter #(
    .TAPS (TAPS)
  ) u_filter (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .tap_load    (filter_take),
    .tap_shadow  (tap_shadow),
    .feed_fresh  (read2_fresh),
    .feed_refeed (read2_refeed),
    .feed_store  (read2_store),
    .error_in    (error_next),
    .rounded     (y_wide)
  );

  logic       stage2_output;
  logic [8:0] stage2_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_output <= 1'b0;
      stage2_index <= '0;
    end else begin
      stage2_output <= stage1_output;
      stage2_index <= stage1_index;
    end
  end

  // STAGE 3: Y AND GAIN

  logic [15:0] y;
  logic [23:0] delta_next;
  logic [23:0] stage3_delta;
  logic        stage3_output;
  logic [8:0]  stage3_index;

  assign y = ((y_wide[SUM_WIDTH-14:15] == '0) | (y_wide[SUM_WIDTH-14:15] == '1)) ? y_wide[15:0] : {y_wide[SUM_WIDTH-14], {15{!y_wide[SUM_WIDTH-14]}}};
  assign delta_next = 24'(($signed(y) * $signed({1'b0, gain}) + 28'sd8) >>> 4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_delta <= '0;
      stage3_output <= 1'b0;
      stage3_index <= '0;
    end else begin
      stage3_delta <= delta_next;
      stage3_output <= stage2_output;
      stage3_index <= stage2_index;
    end
  end

  // STAGE 4: DRIVE AND SAMPLE

  logic [23:0] drive_read_data;    // one register per macro output bit
  logic [24:0] drive_sum;
  logic [23:0] drive_next;
  logic [16:0] sample_wide;
  logic [15:0] sample_next;

  assign drive_sum = {drive_read_data[23], drive_read_data} + {stage3_delta[23], stage3_delta};
  assign drive_next = (drive_sum[24] == drive_sum[23]) ? drive_sum[23:0] : {drive_sum[24], {23{!drive_sum[24]}}};
  assign sample_wide = {drive_next[23], drive_next[23:8]} + 17'(drive_next[7]);

  // The entry that stage4_write writes in the next cycle is clipped: the
  // saturation select of drive_next, in an update pass.
  assign drive_clip_event = stage3_output & !pass_publish & (drive_sum[24] != drive_sum[23]);
  assign sample_next = (sample_wide[16] == sample_wide[15]) ? sample_wide[15:0] : {sample_wide[16], {15{!sample_wide[16]}}};

  logic [23:0] stage4_drive;
  logic [8:0]  stage4_index;
  logic [15:0] stage4_sample;
  logic        stage4_output;
  logic        stage4_write;

  always_ff @(posedge clk) begin
    stage4_drive <= drive_next;
    stage4_index <= stage3_index;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage4_sample <= '0;
      stage4_output <= 1'b0;
      stage4_write <= 1'b0;
    end else begin
      stage4_sample <= sample_next;
      stage4_output <= stage3_output;
      stage4_write <= stage3_output & !pass_publish;
    end
  end

  // TABLE WRITE

  // Entry i pairs sample i with sample i + 1, so it is written one cycle
  // after sample i; entry 511 takes the first sample, kept from the start.
  logic [15:0] first_sample;
  logic [15:0] previous_sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_final <= 1'b0;
      table_write_last <= 1'b0;
      table_write_enable <= 1'b0;
      first_sample <= '0;
      previous_sample <= '0;
    end else begin
      table_final <= stage4_output & (stage4_index == 9'd511);
      table_write_last <= table_final;
      table_write_enable <= (stage4_output & (stage4_index != 9'd0)) | table_final;
      if (stage4_output) begin
        previous_sample <= stage4_sample;
      end
      if (stage4_output & (stage4_index == 9'd0)) begin
        first_sample <= stage4_sample;
      end
    end
  end

  always_ff @(posedge clk) begin
    table_write_address <= table_final ? 9'd511 : stage4_index - 9'd1;
    table_write_data <= {table_final ? first_sample : stage4_sample, previous_sample};
  end

  // CLEAR SEQUENCE

  // A bank whose interval ended without an update is cleared once the last
  // writes of that interval have landed (drain_count) and no pass runs.
  logic [1:0] clear_pending;
  logic [5:0] drain_count;
  logic       clear_ready;
  logic       clear_done;
  logic [1:0] abandon_bank;
  logic [1:0] start_bank;
  logic [1:0] updated_bank;

  assign clear_ready = (clear_pending != 2'b00) & (drain_count == 6'd0) & !engine_busy & !clear_busy & !clear_waiting;
  assign clear_done = clear_waiting & !clear_start & !clear_busy;
  assign abandon_bank = interval_abandon ? (interval_bank ? 2'b10 : 2'b01) : 2'b00;
  assign start_bank = interval_start ? (interval_next_bank ? 2'b10 : 2'b01) : 2'b00;
  assign updated_bank = (table_write_last & !pass_publish) ? (read_bank ? 2'b10 : 2'b01) : 2'b00;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_pending <= 2'b00;
      drain_count <= '0;
      clear_start <= 1'b0;
      clear_mask <= 2'b00;
      clear_waiting <= 1'b0;
      bank_dirty <= 2'b00;
    end else begin
      clear_pending <= (clear_ready ? 2'b00 : clear_pending) | abandon_bank;
      if (interval_abandon) begin
        drain_count <= 6'(loop_delay) + 6'd12;
      end else if (drain_count != 6'd0) begin
        drain_count <= drain_count - 6'd1;
      end
      clear_start <= clear_ready;
      if (clear_ready) begin
        clear_mask <= clear_pending;
        clear_waiting <= 1'b1;
      end else if (clear_done) begin
        clear_waiting <= 1'b0;
      end
      bank_dirty <= (bank_dirty & ~updated_bank & ~(clear_done ? clear_mask : 2'b00)) | start_bank;
    end
  end

  // DRIVE MEMORY

  logic        port_drive;
  logic        drive_read_enable;
  logic [8:0]  drive_read_address;
  logic [31:0] drive_rdata;
  logic        drive_write_enable;
  logic [8:0]  drive_write_address;
  logic [31:0] drive_write_data;

  assign port_drive = port_strobe & (port_select == 2'd1);
  assign drive_read_enable = stage1_output | (port_drive & !port_write);
  assign drive_read_address = stage1_output ? stage1_index : port_address;
  assign drive_write_enable = stage4_write | (port_drive & port_write);
  assign drive_write_address = stage4_write ? stage4_index : port_address;
  assign drive_write_data = stage4_write ? {{8{stage4_drive[23]}}, stage4_drive} : {{8{port_wdata[23]}}, port_wdata[23:0]};

  sram_dual_512x32 u_drive_memory (
    .clk       (clk),
    .a_enable  (drive_read_enable),
    .a_address (drive_read_address),
    .a_rdata   (drive_rdata),
    .b_enable  (drive_write_enable),
    .b_address (drive_write_address),
    .b_wdata   (drive_write_data)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drive_read_data <= '0;
    end else begin
      drive_read_data <= drive_rdata[23:0];
    end
  end

  assign drive_port_rdata = {{8{drive_read_data[23]}}, drive_read_data};

  // TARGET MEMORY

  logic        port_target;
  logic        target_enable;
  logic        target_write;
  logic [8:0]  target_address;
  logic [15:0] target_rdata;

  assign port_target = port_strobe & (port_select == 2'd2);
  // A publish forces its errors to 0, so only an update reads the target.
  assign target_enable = read_enable | port_target;
  assign target_write = !issue_fresh & port_write;
  assign target_address = issue_fresh ? read_address : port_address;

  sram_single_512x16 u_target_memory (
    .clk     (clk),
    .enable  (target_enable),
    .write   (target_write),
    .address (target_address),
    .wdata   (port_wdata[15:0]),
    .rdata   (target_rdata)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      target_read_data <= '0;
    end else begin
      target_read_data <= target_rdata;
    end
  end

  assign target_port_rdata = {{16{target_read_data[15]}}, target_read_data};

endmodule
