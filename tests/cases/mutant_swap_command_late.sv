// Register bank that executes a transfer waiting on a pass one edge late, at W + 2, so a marker of cycle W + 1 misses the marker run's swap command and the tables exchange twice.
module register_bank #(
  parameter int TAPS = 13
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               request,            // asynchronous level
  input  logic               held_write,         // stable while request is high
  input  logic [11:0]        held_address,
  input  logic [31:0]        held_wdata,
  output logic               acknowledge,
  output logic [31:0]        read_data,
  output logic [127:0]       position_shadow,
  output logic [127:0]       increment_shadow,
  output logic [35:0]        start_shadow,
  output logic [39:0]        length_shadow,
  output logic [63:0]        amplitude_shadow,
  output logic [3:0]         enable_shadow,
  output logic [3:0]         capture_shadow,
  output logic [3:0]         position_written,
  output logic               pulse_pending,
  input  logic               pulse_applied,
  output logic [TAPS*14-1:0] tap_shadow,
  output logic [11:0]        gain_shadow,
  output logic [8:0]         centre_shadow,
  output logic               filter_pending,
  input  logic               filter_applied,
  output logic [3:0]         interval_log2_shadow,
  output logic [4:0]         loop_delay_shadow,
  output logic               capture_pending,
  input  logic               capture_applied,
  output logic               loop_enable,
  output logic               publish_request,
  output logic               swap_request,
  input  logic               engine_busy,
  input  logic               clear_busy,
  input  logic               adc_gap_event,
  input  logic               overrun_event,
  input  logic               drive_clip_event,
  input  logic [15:0]        update_cycles,
  input  logic               interval_running,
  input  logic               swap_pending,
  input  logic               active_table,
  output logic               port_strobe,
  output logic [1:0]         port_select,
  output logic               port_write,
  output logic [8:0]         port_address,
  output logic [31:0]        port_wdata,
  input  logic [31:0]        table_port_rdata,
  input  logic [31:0]        drive_port_rdata,
  input  logic [31:0]        target_port_rdata
);

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h001;
  localparam logic [11:0] ADDRESS_COMMAND = 12'h002;
  localparam logic [11:0] ADDRESS_STATUS = 12'h003;
  localparam logic [11:0] ADDRESS_UPDATE_CYCLES = 12'h004;
  localparam logic [11:0] ADDRESS_INTERVAL = 12'h005;
  localparam logic [11:0] ADDRESS_LOOP_DELAY = 12'h006;
  localparam logic [11:0] ADDRESS_GAIN = 12'h007;
  localparam logic [11:0] ADDRESS_CENTRE = 12'h008;
  localparam logic [11:0] ADDRESS_PULSE = 12'h010;
  localparam logic [11:0] ADDRESS_TAP = 12'h040;
  localparam logic [7:0]  VERSION = 8'd2;
  localparam logic [7:0]  TAP_COUNT = 8'(TAPS);
  localparam int          STARTUP_CYCLES = 8;

  logic        request_sync;
  logic [3:0]  startup_count;
  logic        ready;
  logic        busy;                 // a copied transfer waits to execute
  logic [1:0]  memory_step;          // cycles since a memory read was issued
  logic        exec_write;
  logic [11:0] exec_address;
  logic [31:0] exec_wdata;

  logic        is_memory;
  logic        is_engine_command;
  logic        may_execute;
  logic        execute;
  logic        write_now;
  logic [31:0] register_value;
  logic [31:0] memory_value;

  logic        pulse_commit;
  logic        filter_commit;
  logic        capture_commit;
  logic        pulse_commit_last;
  logic        filter_commit_last;
  logic        capture_commit_last;
  logic [3:0]  position_write;
  logic [3:0]  position_write_last;
  logic        transfer_start;
  logic        read_load;
  logic        setting_write;
  logic        pulse_write;
  logic        tap_write;
  logic        transfer_clk;
  logic        read_clk;
  logic        setting_clk;
  logic        pulse_clk;
  logic        tap_clk;
  logic        overrun_sticky;
  logic        adc_gap_sticky;
  logic        drive_clipped;
  logic [9:0]  window_length;

  synchronizer #(
    .WIDTH(1)
  ) u_request_sync (
    .clk     (clk),
    .data_in (request),
    .data_out(request_sync)
  );

  // HANDSHAKE
  // After rst_dsp_n the first transfer waits a few cycles, so that read data
  // which the clk_cfg side may still be taking for a transfer acknowledged
  // before the reset is not replaced under it.
  assign ready = startup_count == 4'(STARTUP_CYCLES);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      startup_count <= 4'd0;
    end else if (!ready) begin
      startup_count <= startup_count + 4'd1;
    end
  end

  assign is_memory = (exec_address[11] == 1'b0) & (exec_address[10:9] != 2'd0);
  assign is_engine_command = (exec_address == ADDRESS_COMMAND) & exec_write & (exec_wdata[3] | exec_wdata[4]);
  logic engine_busy_late;
  always_ff @(posedge clk) engine_busy_late <= engine_busy;
  assign may_execute = ~(is_memory | is_engine_command) | ~(engine_busy | engine_busy_late);
  assign execute = busy & request_sync & may_execute;
  assign write_now = execute & exec_write;

  assign transfer_start = ready & ~busy & ~acknowledge & (memory_step == 2'd0) & request_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      memory_step <= 2'd0;
      acknowledge <= 1'b0;
    end else begin
      if (transfer_start) begin
        busy <= 1'b1;
      end else if (execute | ~request_sync) begin
        busy <= 1'b0;
      end

      if (execute & is_memory & ~exec_write) begin
        memory_step <= 2'd1;
      end else if (memory_step == 2'd1) begin
        memory_step <= 2'd2;
      end else begin
        memory_step <= 2'd0;
      end

      if ((execute & ~(is_memory & ~exec_write)) | (memory_step == 2'd2)) begin
        acknowledge <= 1'b1;
      end else if (~request_sync & (memory_step == 2'd0)) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // The held fields are stable while the synchronized request is high.
  clock_gate u_transfer_gate (
    .clk        (clk),
    .enable     (transfer_start),
    .test_enable(scan_en),
    .gated_clk  (transfer_clk)
  );

  always_ff @(posedge transfer_clk) begin
    exec_write <= held_write;
    exec_address <= held_address;
    exec_wdata <= held_wdata;
  end

  // MEMORY ACCESS
  // The strobe and the swap and publish pulses are gated by engine_busy in
  // their own cycle, so no memory sees the port while a pass owns it.
  assign port_strobe = execute & is_memory;
  assign port_select = exec_address[10:9] - 2'd1;
  assign port_write = exec_write;
  assign port_address = exec_address[8:0];
  assign port_wdata = exec_wdata;

  always_comb begin
    case (exec_address[10:9])
      2'd1: memory_value = table_port_rdata;
      2'd2: memory_value = drive_port_rdata;
      default: memory_value = target_port_rdata;
    endcase
  end

  // READ DATA
  always_comb begin
    register_value = 32'd0;
    case (exec_address)
      ADDRESS_ID: register_value = {16'hda57, VERSION, TAP_COUNT};
      ADDRESS_CONTROL: register_value = {31'd0, loop_enable};
      ADDRESS_STATUS: register_value = {21'd0, drive_clipped, interval_running, clear_busy, active_table, capture_pending, filter_pending, pulse_pending, swap_pending, engine_busy, adc_gap_sticky, overrun_sticky};
      ADDRESS_UPDATE_CYCLES: register_value = {16'd0, update_cycles};
      ADDRESS_INTERVAL: register_value = {28'd0, interval_log2_shadow};
      ADDRESS_LOOP_DELAY: register_value = {27'd0, loop_delay_shadow};
      ADDRESS_GAIN: register_value = {20'd0, gain_shadow};
      ADDRESS_CENTRE: register_value = {23'd0, centre_shadow};
      default: register_value = 32'd0;
    endcase
    for (int p = 0; p < 4; p++) begin
      if (exec_address == ADDRESS_PULSE + 12'(8 * p)) begin
        register_value = position_shadow[32*p +: 32];
      end
      if (exec_address == ADDRESS_PULSE + 12'(8 * p + 1)) begin
        register_value = increment_shadow[32*p +: 32];
      end
      if (exec_address == ADDRESS_PULSE + 12'(8 * p + 2)) begin
        register_value = {6'd0, length_shadow[10*p +: 10], 7'd0, start_shadow[9*p +: 9]};
      end
      if (exec_address == ADDRESS_PULSE + 12'(8 * p + 3)) begin
        register_value = {16'd0, amplitude_shadow[16*p +: 16]};
      end
      if (exec_address == ADDRESS_PULSE + 12'(8 * p + 4)) begin
        register_value = {30'd0, capture_shadow[p], enable_shadow[p]};
      end
    end
    for (int j = 0; j < TAPS; j++) begin
      if (exec_address == ADDRESS_TAP + 12'(j)) begin
        register_value = {18'd0, tap_shadow[14*j +: 14]};
      end
    end
  end

  // Writes and their acknowledge return 0 to the port.
  assign read_load = execute | (memory_step == 2'd2);

  clock_gate u_read_gate (
    .clk        (clk),
    .enable     (read_load),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (execute) begin
      read_data <= (exec_write | is_memory) ? 32'd0 : register_value;
    end else if (memory_step == 2'd2) begin
      read_data <= memory_value;
    end
  end

  // COMMANDS
  assign pulse_commit = write_now & (exec_address == ADDRESS_COMMAND) & exec_wdata[0];
  assign filter_commit = write_now & (exec_address == ADDRESS_COMMAND) & exec_wdata[1];
  assign capture_commit = write_now & (exec_address == ADDRESS_COMMAND) & exec_wdata[2];
  assign swap_request = write_now & (exec_address == ADDRESS_COMMAND) & exec_wdata[3];
  assign publish_request = write_now & (exec_address == ADDRESS_COMMAND) & exec_wdata[4];

  for (genvar p = 0; p < 4; p++) begin : position_strobe
    assign position_write[p] = write_now & (exec_address == ADDRESS_PULSE + 12'(8 * p));
  end

  // PENDING BITS
  // An applied pulse arrives one cycle after the latch point. A commit or a
  // POSITION write that executed on that same edge came after the latch, so
  // it stays pending.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pulse_pending <= 1'b0;
      filter_pending <= 1'b0;
      capture_pending <= 1'b0;
      pulse_commit_last <= 1'b0;
      filter_commit_last <= 1'b0;
      capture_commit_last <= 1'b0;
      position_written <= 4'd0;
      position_write_last <= 4'd0;
    end else begin
      pulse_pending <= pulse_commit | (pulse_pending & ~(pulse_applied & ~pulse_commit_last));
      filter_pending <= filter_commit | (filter_pending & ~(filter_applied & ~filter_commit_last));
      capture_pending <= capture_commit | (capture_pending & ~(capture_applied & ~capture_commit_last));
      pulse_commit_last <= pulse_commit;
      filter_commit_last <= filter_commit;
      capture_commit_last <= capture_commit;
      position_written <= position_write | (position_written & ~({4{pulse_applied}} & ~position_write_last));
      position_write_last <= position_write;
    end
  end

  // STATUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_sticky <= 1'b0;
      adc_gap_sticky <= 1'b0;
      drive_clipped <= 1'b0;
    end else begin
      overrun_sticky <= overrun_event | (overrun_sticky & ~(write_now & (exec_address == ADDRESS_STATUS) & exec_wdata[0]));
      adc_gap_sticky <= adc_gap_event | (adc_gap_sticky & ~(write_now & (exec_address == ADDRESS_STATUS) & exec_wdata[1]));
      drive_clipped <= drive_clip_event | (drive_clipped & ~(write_now & (exec_address == ADDRESS_STATUS) & exec_wdata[10]));
    end
  end

  // SETTINGS
  // Each group of settings is clocked only in the cycle of a write into its
  // part of the map: controls at 0x000-0x00F, pulses at 0x010-0x03F, taps at
  // 0x040-0x07F.
  assign setting_write = write_now & (exec_address[11:4] == 8'd0);
  assign pulse_write = write_now & (exec_address[11:6] == 6'd0) & (exec_address[5:4] != 2'd0);
  assign tap_write = write_now & (exec_address[11:6] == 6'd1);

  clock_gate u_setting_gate (
    .clk        (clk),
    .enable     (setting_write),
    .test_enable(scan_en),
    .gated_clk  (setting_clk)
  );

  clock_gate u_pulse_gate (
    .clk        (clk),
    .enable     (pulse_write),
    .test_enable(scan_en),
    .gated_clk  (pulse_clk)
  );

  clock_gate u_tap_gate (
    .clk        (clk),
    .enable     (tap_write),
    .test_enable(scan_en),
    .gated_clk  (tap_clk)
  );

  assign window_length = (exec_wdata[25:16] > 10'd512) ? 10'd512 : exec_wdata[25:16];

  always_ff @(posedge setting_clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_enable <= 1'b0;
      interval_log2_shadow <= 4'd0;
      loop_delay_shadow <= 5'd0;
      gain_shadow <= 12'd0;
      centre_shadow <= 9'd0;
    end else if (write_now) begin
      case (exec_address)
        ADDRESS_CONTROL: loop_enable <= exec_wdata[0];
        ADDRESS_INTERVAL: interval_log2_shadow <= (exec_wdata[3:0] > 4'd8) ? 4'd8 : exec_wdata[3:0];
        ADDRESS_LOOP_DELAY: loop_delay_shadow <= exec_wdata[4:0];
        ADDRESS_GAIN: gain_shadow <= exec_wdata[11:0];
        ADDRESS_CENTRE: centre_shadow <= exec_wdata[8:0];
        default: ;
      endcase
    end
  end

  always_ff @(posedge pulse_clk or negedge rst_n) begin
    if (!rst_n) begin
      position_shadow <= 128'd0;
      increment_shadow <= 128'd0;
      start_shadow <= 36'd0;
      length_shadow <= 40'd0;
      amplitude_shadow <= 64'd0;
      enable_shadow <= 4'd0;
      capture_shadow <= 4'd0;
    end else if (write_now) begin
      for (int p = 0; p < 4; p++) begin
        if (exec_address == ADDRESS_PULSE + 12'(8 * p)) begin
          position_shadow[32*p +: 32] <= exec_wdata;
        end
        if (exec_address == ADDRESS_PULSE + 12'(8 * p + 1)) begin
          increment_shadow[32*p +: 32] <= exec_wdata;
        end
        if (exec_address == ADDRESS_PULSE + 12'(8 * p + 2)) begin
          start_shadow[9*p +: 9] <= exec_wdata[8:0];
          length_shadow[10*p +: 10] <= window_length;
        end
        if (exec_address == ADDRESS_PULSE + 12'(8 * p + 3)) begin
          amplitude_shadow[16*p +: 16] <= exec_wdata[15:0];
        end
        if (exec_address == ADDRESS_PULSE + 12'(8 * p + 4)) begin
          enable_shadow[p] <= exec_wdata[0];
          capture_shadow[p] <= exec_wdata[1];
        end
      end
    end
  end

  always_ff @(posedge tap_clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_shadow <= '0;
    end else if (write_now) begin
      for (int j = 0; j < TAPS; j++) begin
        if (exec_address == ADDRESS_TAP + 12'(j)) begin
          tap_shadow[14*j +: 14] <= exec_wdata[13:0];
        end
      end
    end
  end

endmodule
