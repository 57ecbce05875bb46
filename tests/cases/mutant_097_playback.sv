// Mutant 97 (stage1_select stuck at 0 in 'stage1_select == t[0]' of table 0) reads idle table 0 for every live sample, which the testbench's SRAM enable check must fail.
module playback (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [8:0]  stage1_address,
  input  logic [15:0] stage1_fraction,
  input  logic [15:0] stage1_amplitude,
  input  logic        stage1_select,
  input  logic        stage1_capture,
  input  logic        stage1_bank,
  input  logic        stage1_valid,
  input  logic        table_write_enable,
  input  logic [8:0]  table_write_address,
  input  logic [31:0] table_write_data,
  input  logic        port_strobe,
  input  logic [1:0]  port_select,
  input  logic        port_write,
  input  logic [8:0]  port_address,
  input  logic [31:0] port_wdata,
  output logic [31:0] table_port_rdata,
  output logic [15:0] dac_data,
  output logic        dac_valid,
  output logic [8:0]  tag_bin,
  output logic        tag_capture,
  output logic        tag_bank
);

  // 3:2 levels of each carry-save tree done before its register cut
  localparam int INTERP_ROWS = 17;
  localparam int INTERP_EARLY_LEVELS = 4;
  localparam int INTERP_LEVELS = 6;
  localparam int AMPLITUDE_ROWS = 17;
  localparam int AMPLITUDE_EARLY_LEVELS = 3;
  localparam int AMPLITUDE_LEVELS = 6;

  function automatic int rows_after(int rows, int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic logic [31:0] sum_bits(logic [31:0] a, logic [31:0] b, logic [31:0] c);
    return a ^ b ^ c;
  endfunction

  // Carries of the top bit fall outside the modulo 2^32 result.
  function automatic logic [31:0] carry_bits(logic [30:0] a, logic [30:0] b, logic [30:0] c);
    return {(a & b) | (a & c) | (b & c), 1'b0};
  endfunction

  localparam int INTERP_CUT_ROWS = rows_after(INTERP_ROWS, INTERP_EARLY_LEVELS);
  localparam int AMPLITUDE_CUT_ROWS = rows_after(AMPLITUDE_ROWS, AMPLITUDE_EARLY_LEVELS);

  logic        live_sample;
  logic        port_table;
  logic        idle_enable;
  logic        idle_write;
  logic [8:0]  idle_address;
  logic [31:0] idle_wdata;
  logic        table_enable [2];
  logic        table_write [2];
  logic [8:0]  table_address [2];
  logic [31:0] table_rdata [2];

  logic [8:0]  sram_address;
  logic [15:0] sram_fraction;
  logic [15:0] sram_amplitude;
  logic        sram_select;
  logic        sram_capture;
  logic        sram_bank;
  logic        sram_valid;
  logic        sram_port_table;

  logic [31:0] read_table0;
  logic [31:0] read_table1;
  logic [8:0]  read_address;
  logic [15:0] read_fraction;
  logic [15:0] read_amplitude;
  logic        read_select;
  logic        read_capture;
  logic        read_bank;
  logic        read_valid;
  logic        read_port_table;

  logic [31:0] entry;
  logic [15:0] sample0;
  logic [15:0] sample1;
  logic [16:0] difference;
  logic [31:0] difference_wide;

  logic [31:0] stage3_rows [INTERP_CUT_ROWS];
  logic [15:0] stage3_amplitude;
  logic [8:0]  stage3_address;
  logic        stage3_capture;
  logic        stage3_bank;
  logic        stage3_valid;

  // The low bits of both final sums only feed their carries.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] interp_total;
  logic [31:0] scaled_total;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] interp;
  logic [31:0] interp_wide;

  logic [31:0] stage4_rows [AMPLITUDE_CUT_ROWS];
  logic [8:0]  stage4_address;
  logic        stage4_capture;
  logic        stage4_bank;
  logic        stage4_valid;

  logic [16:0] scaled;
  logic [15:0] saturated;

  logic [15:0] stage5_dac_data;
  logic        stage5_dac_valid;
  logic [8:0]  stage5_address;
  logic        stage5_capture;
  logic        stage5_bank;

  // TABLE PINS
  // The table named by stage1_select is read only for a valid sample with a
  // nonzero amplitude, since the DAC rank gives 0 for every other. The other
  // table is idle and takes the corrector's writes during a pass and port
  // accesses outside it, so the two never meet.
  assign live_sample = stage1_valid & (stage1_amplitude != 16'd0);
  assign port_table = port_strobe & (port_select == 2'd0);
  assign idle_enable = table_write_enable | port_table;
  assign idle_write = table_write_enable | (port_table & port_write);
  assign idle_address = table_write_enable ? table_write_address : port_address;
  assign idle_wdata = table_write_enable ? table_write_data : port_wdata;

  for (genvar t = 0; t < 2; t++) begin : table_pins
    assign table_enable[t] = ((t == 0 ? 1'b0 : stage1_select) == t[0]) ? live_sample : idle_enable;
    assign table_write[t] = (stage1_select != t[0]) & idle_write;
    assign table_address[t] = (stage1_select == t[0]) ? stage1_address : idle_address;
  end

  sram_single_512x32 u_playback_table0 (
    .clk    (clk),
    .enable (table_enable[0]),
    .write  (table_write[0]),
    .address(table_address[0]),
    .wdata  (idle_wdata),
    .rdata  (table_rdata[0])
  );

  sram_single_512x32 u_playback_table1 (
    .clk    (clk),
    .enable (table_enable[1]),
    .write  (table_write[1]),
    .address(table_address[1]),
    .wdata  (idle_wdata),
    .rdata  (table_rdata[1])
  );

  // SRAM RANK
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_address <= 9'd0;
      sram_fraction <= 16'd0;
      sram_amplitude <= 16'd0;
      sram_select <= 1'b0;
      sram_capture <= 1'b0;
      sram_bank <= 1'b0;
      sram_valid <= 1'b0;
      sram_port_table <= 1'b0;
    end else begin
      sram_address <= stage1_address;
      sram_fraction <= stage1_fraction;
      sram_amplitude <= stage1_amplitude;
      sram_select <= stage1_select;
      sram_capture <= stage1_capture;
      sram_bank <= stage1_bank;
      sram_valid <= stage1_valid;
      sram_port_table <= ~stage1_select;
    end
  end

  // READ RANK
  // Each macro output bit goes straight into its own register, because the
  // read leaves too little of the cycle for any gate in front of it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_table0 <= 32'd0;
      read_table1 <= 32'd0;
    end else begin
      read_table0 <= table_rdata[0];
      read_table1 <= table_rdata[1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_address <= 9'd0;
      read_fraction <= 16'd0;
      read_amplitude <= 16'd0;
      read_select <= 1'b0;
      read_capture <= 1'b0;
      read_bank <= 1'b0;
      read_valid <= 1'b0;
      read_port_table <= 1'b0;
    end else begin
      read_address <= sram_address;
      read_fraction <= sram_fraction;
      read_amplitude <= sram_amplitude;
      read_select <= sram_select;
      read_capture <= sram_capture;
      read_bank <= sram_bank;
      read_valid <= sram_valid;
      read_port_table <= sram_port_table;
    end
  end

  assign table_port_rdata = read_port_table ? read_table1 : read_table0;

  // STAGE 3
  assign entry = read_select ? read_table1 : read_table0;
  assign sample0 = entry[15:0];
  assign sample1 = entry[31:16];
  assign difference = {sample1[15], sample1} - {sample0[15], sample0};
  assign difference_wide = {{15{difference[16]}}, difference};

  // Rows sum to sample0 * 2^16 + 2^15 + fraction * difference, which always
  // fits 32 bits, so the array works modulo 2^32.
  for (genvar level = 0; level <= INTERP_EARLY_LEVELS; level++) begin : interp_early
    localparam int COUNT = rows_after(INTERP_ROWS, level);
    logic [31:0] row [COUNT];
    if (level == 0) begin : products
      for (genvar i = 0; i < 16; i++) begin : product
        assign row[i] = read_fraction[i] ? difference_wide << i : 32'd0;
      end
      assign row[16] = {sample0, 16'h8000};
    end else begin : compress
      localparam int BEFORE = rows_after(INTERP_ROWS, level - 1);
      localparam int GROUPS = BEFORE / 3;
      for (genvar g = 0; g < GROUPS; g++) begin : adder
        assign row[2*g] = sum_bits(interp_early[level-1].row[3*g], interp_early[level-1].row[3*g+1], interp_early[level-1].row[3*g+2]);
        assign row[2*g+1] = carry_bits(interp_early[level-1].row[3*g][30:0], interp_early[level-1].row[3*g+1][30:0], interp_early[level-1].row[3*g+2][30:0]);
      end
      for (genvar r = 3 * GROUPS; r < BEFORE; r++) begin : pass
        assign row[r - GROUPS] = interp_early[level-1].row[r];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int r = 0; r < INTERP_CUT_ROWS; r++) begin
        stage3_rows[r] <= 32'd0;
      end
      stage3_amplitude <= 16'd0;
      stage3_address <= 9'd0;
      stage3_capture <= 1'b0;
      stage3_bank <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      for (int r = 0; r < INTERP_CUT_ROWS; r++) begin
        stage3_rows[r] <= interp_early[INTERP_EARLY_LEVELS].row[r];
      end
      stage3_amplitude <= read_amplitude;
      stage3_address <= read_address;
      stage3_capture <= read_capture;
      stage3_bank <= read_bank;
      stage3_valid <= read_valid;
    end
  end

  // STAGE 4
  for (genvar level = INTERP_EARLY_LEVELS; level <= INTERP_LEVELS; level++) begin : interp_late
    localparam int COUNT = rows_after(INTERP_ROWS, level);
    logic [31:0] row [COUNT];
    if (level == INTERP_EARLY_LEVELS) begin : registered
      for (genvar r = 0; r < COUNT; r++) begin : copy
        assign row[r] = stage3_rows[r];
      end
    end else begin : compress
      localparam int BEFORE = rows_after(INTERP_ROWS, level - 1);
      localparam int GROUPS = BEFORE / 3;
      for (genvar g = 0; g < GROUPS; g++) begin : adder
        assign row[2*g] = sum_bits(interp_late[level-1].row[3*g], interp_late[level-1].row[3*g+1], interp_late[level-1].row[3*g+2]);
        assign row[2*g+1] = carry_bits(interp_late[level-1].row[3*g][30:0], interp_late[level-1].row[3*g+1][30:0], interp_late[level-1].row[3*g+2][30:0]);
      end
      for (genvar r = 3 * GROUPS; r < BEFORE; r++) begin : pass
        assign row[r - GROUPS] = interp_late[level-1].row[r];
      end
    end
  end

  assign interp_total = interp_late[INTERP_LEVELS].row[0] + interp_late[INTERP_LEVELS].row[1];
  assign interp = interp_total[31:16];
  assign interp_wide = {{16{interp[15]}}, interp};

  // Rows sum to interp * amplitude + 2^14, within 32 bits signed.
  for (genvar level = 0; level <= AMPLITUDE_EARLY_LEVELS; level++) begin : amplitude_early
    localparam int COUNT = rows_after(AMPLITUDE_ROWS, level);
    logic [31:0] row [COUNT];
    if (level == 0) begin : products
      for (genvar i = 0; i < 16; i++) begin : product
        assign row[i] = stage3_amplitude[i] ? interp_wide << i : 32'd0;
      end
      assign row[16] = 32'h0000_4000;
    end else begin : compress
      localparam int BEFORE = rows_after(AMPLITUDE_ROWS, level - 1);
      localparam int GROUPS = BEFORE / 3;
      for (genvar g = 0; g < GROUPS; g++) begin : adder
        assign row[2*g] = sum_bits(amplitude_early[level-1].row[3*g], amplitude_early[level-1].row[3*g+1], amplitude_early[level-1].row[3*g+2]);
        assign row[2*g+1] = carry_bits(amplitude_early[level-1].row[3*g][30:0], amplitude_early[level-1].row[3*g+1][30:0], amplitude_early[level-1].row[3*g+2][30:0]);
      end
      for (genvar r = 3 * GROUPS; r < BEFORE; r++) begin : pass
        assign row[r - GROUPS] = amplitude_early[level-1].row[r];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int r = 0; r < AMPLITUDE_CUT_ROWS; r++) begin
        stage4_rows[r] <= 32'd0;
      end
      stage4_address <= 9'd0;
      stage4_capture <= 1'b0;
      stage4_bank <= 1'b0;
      stage4_valid <= 1'b0;
    end else begin
      for (int r = 0; r < AMPLITUDE_CUT_ROWS; r++) begin
        stage4_rows[r] <= amplitude_early[AMPLITUDE_EARLY_LEVELS].row[r];
      end
      stage4_address <= stage3_address;
      stage4_capture <= stage3_capture;
      stage4_bank <= stage3_bank;
      stage4_valid <= stage3_valid;
    end
  end

  // DAC RANK
  for (genvar level = AMPLITUDE_EARLY_LEVELS; level <= AMPLITUDE_LEVELS; level++) begin : amplitude_late
    localparam int COUNT = rows_after(AMPLITUDE_ROWS, level);
    logic [31:0] row [COUNT];
    if (level == AMPLITUDE_EARLY_LEVELS) begin : registered
      for (genvar r = 0; r < COUNT; r++) begin : copy
        assign row[r] = stage4_rows[r];
      end
    end else begin : compress
      localparam int BEFORE = rows_after(AMPLITUDE_ROWS, level - 1);
      localparam int GROUPS = BEFORE / 3;
      for (genvar g = 0; g < GROUPS; g++) begin : adder
        assign row[2*g] = sum_bits(amplitude_late[level-1].row[3*g], amplitude_late[level-1].row[3*g+1], amplitude_late[level-1].row[3*g+2]);
        assign row[2*g+1] = carry_bits(amplitude_late[level-1].row[3*g][30:0], amplitude_late[level-1].row[3*g+1][30:0], amplitude_late[level-1].row[3*g+2][30:0]);
      end
      for (genvar r = 3 * GROUPS; r < BEFORE; r++) begin : pass
        assign row[r - GROUPS] = amplitude_late[level-1].row[r];
      end
    end
  end

  assign scaled_total = amplitude_late[AMPLITUDE_LEVELS].row[0] + amplitude_late[AMPLITUDE_LEVELS].row[1];
  assign scaled = scaled_total[31:15];

  always_comb begin
    if (scaled[16] != scaled[15]) begin
      saturated = scaled[16] ? 16'h8000 : 16'h7fff;
    end else begin
      saturated = scaled[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage5_dac_data <= 16'd0;
      stage5_dac_valid <= 1'b0;
      stage5_address <= 9'd0;
      stage5_capture <= 1'b0;
      stage5_bank <= 1'b0;
    end else begin
      stage5_dac_data <= stage4_valid ? saturated : 16'd0;
      stage5_dac_valid <= stage4_valid;
      stage5_address <= stage4_address;
      stage5_capture <= stage4_capture;
      stage5_bank <= stage4_bank;
    end
  end

  assign dac_data = stage5_dac_data;
  assign dac_valid = stage5_dac_valid;
  assign tag_bin = stage5_address;
  assign tag_capture = stage5_capture;
  assign tag_bank = stage5_bank;

endmodule
