// Bin-crossing capture of the gap voltage into the two ping-pong capture banks.
module capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [13:0] adc_data,
  input  logic        adc_valid,
  input  logic [8:0]  tag_bin,
  input  logic        tag_capture,
  input  logic        tag_bank,
  input  logic [4:0]  loop_delay,
  input  logic        read_enable,
  input  logic        read_bank,
  input  logic [8:0]  read_address,
  input  logic        read_clear,
  output logic [31:0] read_word,
  input  logic        clear_start,
  input  logic [1:0]  clear_mask,
  output logic        clear_busy,
  output logic        adc_gap_event
);

  // ADC INPUT RANK

  logic [13:0] adc_rank;
  logic        adc_valid_rank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adc_rank <= '0;
      adc_valid_rank <= 1'b0;
    end else begin
      adc_rank <= adc_data;
      adc_valid_rank <= adc_valid;
    end
  end

  // LOOP-DELAY LINE

  // A crossing compares two DAC samples in a row, so it is marked on the tag
  // as it enters. Entry i then holds {bank, crossing, bin} of the DAC sample
  // i cycles before the ADC sample now in adc_rank.
  logic              tag_previous_capture;
  logic              tag_crossing;
  logic [31:0][10:0] tag_line;
  logic [10:0]       delayed_tag;

  assign tag_crossing = tag_capture & (!tag_previous_capture | (tag_bin != tag_line[0][8:0]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_previous_capture <= 1'b0;
      tag_line <= '0;
    end else begin
      tag_previous_capture <= tag_capture;
      tag_line <= {tag_line[30:0], tag_bank, tag_crossing, tag_bin};
    end
  end

  assign delayed_tag = tag_line[loop_delay];

  // CROSSING

  logic        crossing_valid;
  logic [8:0]  crossing_bin;     // also the accumulate read address
  logic        crossing_bank;
  logic [1:0]  crossing_read;
  logic [13:0] sample_held;      // last valid ADC sample

  always_ff @(posedge clk) begin
    crossing_bin <= delayed_tag[8:0];
    crossing_bank <= delayed_tag[10];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crossing_valid <= 1'b0;
      crossing_read <= 2'b00;
      sample_held <= '0;
      adc_gap_event <= 1'b0;
    end else begin
      crossing_valid <= delayed_tag[9];
      crossing_read[0] <= delayed_tag[9] & !delayed_tag[10];
      crossing_read[1] <= delayed_tag[9] & delayed_tag[10];
      if (adc_valid_rank) begin
        sample_held <= adc_rank;
      end
      adc_gap_event <= delayed_tag[9] & !adc_valid_rank;
    end
  end

  // BANK READ PORTS

  logic [1:0]  update_read;
  logic [1:0]  bank_read_enable;
  logic [8:0]  bank_read_address [2];
  logic [31:0] bank_rdata [2];
  logic [31:0] bank_read_data [2];  // one register per macro output bit

  assign update_read[0] = read_enable & !read_bank;
  assign update_read[1] = read_enable & read_bank;

  for (genvar b = 0; b < 2; b++) begin : gen_read_port
    assign bank_read_enable[b] = crossing_read[b] | update_read[b];
    assign bank_read_address[b] = update_read[b] ? read_address : crossing_bin;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_read_data[0] <= '0;
      bank_read_data[1] <= '0;
    end else begin
      bank_read_data[0] <= bank_rdata[0];
      bank_read_data[1] <= bank_rdata[1];
    end
  end

  // UPDATE READ RETURN

  logic read_select_early;
  logic read_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_select_early <= 1'b0;
      read_select <= 1'b0;
    end else begin
      read_select_early <= read_bank;
      read_select <= read_select_early;
    end
  end

  assign read_word = read_select ? bank_read_data[1] : bank_read_data[0];

  // LOOKUP AND MERGE

  logic [1:0]  bank_write_enable;
  logic [8:0]  bank_write_address [2];
  logic [30:0] bank_write_word [2];
  logic        lookup_valid;
  logic        lookup_bank;
  logic [8:0]  lookup_bin;
  logic [13:0] lookup_sample;
  logic        merge_valid;
  logic        merge_bank;
  logic [8:0]  merge_bin;
  logic [13:0] merge_sample;
  logic        merge_hit_result;
  logic        merge_hit_previous;
  logic        merge_hit_oldest;

  // The writes of the three crossings before a read are still in flight when
  // the read reaches the macro. The result and the previous one land after
  // it, the oldest one at the read's own edge, where the 2P macro returns
  // undefined data, so all three are compared and the newest match is taken.
  // The result's word is the one in the write register of its bank.
  logic        result_valid;
  logic        result_bank;
  logic [8:0]  result_bin;
  logic        previous_valid;
  logic        previous_bank;
  logic [8:0]  previous_bin;
  logic [30:0] previous_word;
  logic [30:0] oldest_word;
  logic [30:0] result_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      lookup_bank <= 1'b0;
      lookup_bin <= '0;
      lookup_sample <= '0;
      merge_valid <= 1'b0;
      merge_bank <= 1'b0;
      merge_bin <= '0;
      merge_sample <= '0;
      merge_hit_result <= 1'b0;
      merge_hit_previous <= 1'b0;
      merge_hit_oldest <= 1'b0;
    end else begin
      lookup_valid <= crossing_valid;
      lookup_bank <= crossing_bank;
      lookup_bin <= crossing_bin;
      lookup_sample <= sample_held;
      merge_valid <= lookup_valid;
      merge_bank <= lookup_bank;
      merge_bin <= lookup_bin;
      merge_sample <= lookup_sample;
      merge_hit_result <= lookup_valid & merge_valid & ({lookup_bank, lookup_bin} == {merge_bank, merge_bin});
      merge_hit_previous <= lookup_valid & result_valid & ({lookup_bank, lookup_bin} == {result_bank, result_bin});
      merge_hit_oldest <= lookup_valid & previous_valid & ({lookup_bank, lookup_bin} == {previous_bank, previous_bin});
    end
  end

  logic [30:0] merge_base;
  logic [21:0] merge_sum;
  logic [8:0]  merge_count;
  logic [30:0] merge_word;

  assign result_word = result_bank ? bank_write_word[1] : bank_write_word[0];

  always_comb begin
    if (merge_hit_result) begin
      merge_base = result_word;
    end else if (merge_hit_previous) begin
      merge_base = previous_word;
    end else if (merge_hit_oldest) begin
      merge_base = oldest_word;
    end else begin
      merge_base = merge_bank ? bank_read_data[1][30:0] : bank_read_data[0][30:0];
    end
  end

  assign merge_sum = merge_base[21:0] + {{8{merge_sample[13]}}, merge_sample};
  assign merge_count = (merge_base[30:22] == 9'd511) ? 9'd511 : merge_base[30:22] + 9'd1;
  assign merge_word = {merge_count, merge_sum};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_bank <= 1'b0;
      result_bin <= '0;
      previous_valid <= 1'b0;
      previous_bank <= 1'b0;
      previous_bin <= '0;
      previous_word <= '0;
      oldest_word <= '0;
    end else begin
      result_valid <= merge_valid;
      result_bank <= merge_bank;
      result_bin <= merge_bin;
      previous_valid <= result_valid;
      previous_bank <= result_bank;
      previous_bin <= result_bin;
      previous_word <= result_word;
      oldest_word <= previous_word;
    end
  end

  // CLEAR PASS

  logic [1:0] clear_banks;
  logic [8:0] clear_address;

  // Both banks are cleared after reset, because their contents survive it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_busy <= 1'b1;
      clear_banks <= 2'b11;
      clear_address <= '0;
    end else if (clear_start) begin
      clear_busy <= 1'b1;
      clear_banks <= clear_mask;
      clear_address <= '0;
    end else if (clear_busy) begin
      clear_address <= clear_address + 9'd1;
      if (clear_address == 9'd511) begin
        clear_busy <= 1'b0;
      end
    end
  end

  // BANK WRITE PORTS

  logic [1:0]  accumulate_write;
  logic [1:0]  update_clear;
  logic [1:0]  pass_clear;

  for (genvar b = 0; b < 2; b++) begin : gen_write_port
    assign accumulate_write[b] = merge_valid & (merge_bank == 1'(b));
    assign update_clear[b] = update_read[b] & read_clear;
    assign pass_clear[b] = clear_busy & clear_banks[b];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_write_enable[b] <= 1'b0;
      end else begin
        bank_write_enable[b] <= accumulate_write[b] | update_clear[b] | pass_clear[b];
      end
    end

    always_ff @(posedge clk) begin
      if (accumulate_write[b]) begin
        bank_write_address[b] <= merge_bin;
        bank_write_word[b] <= merge_word;
      end else if (update_clear[b]) begin
        bank_write_address[b] <= read_address;
        bank_write_word[b] <= '0;
      end else begin
        bank_write_address[b] <= clear_address;
        bank_write_word[b] <= '0;
      end
    end
  end

  // CAPTURE BANKS

  sram_dual_512x32 u_capture_bank0 (
    .clk       (clk),
    .a_enable  (bank_read_enable[0]),
    .a_address (bank_read_address[0]),
    .a_rdata   (bank_rdata[0]),
    .b_enable  (bank_write_enable[0]),
    .b_address (bank_write_address[0]),
    .b_wdata   ({1'b0, bank_write_word[0]})
  );

  sram_dual_512x32 u_capture_bank1 (
    .clk       (clk),
    .a_enable  (bank_read_enable[1]),
    .a_address (bank_read_address[1]),
    .a_rdata   (bank_rdata[1]),
    .b_enable  (bank_write_enable[1]),
    .b_address (bank_write_address[1]),
    .b_wdata   ({1'b0, bank_write_word[1]})
  );

endmodule
