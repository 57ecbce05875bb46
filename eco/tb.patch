--- a/tb/drongo_awg_tb.sv
+++ b/tb/drongo_awg_tb.sv
@@ -812,7 +812,8 @@
       if (rdata !== 32'd0) fail($sformatf("cfg_rdata is %h after a write", rdata));
       model.write_register(address, data, request_cycle, acknowledge_cycle);
     end else if (address == ADDRESS_STATUS) begin
-      if (!transfer_saw_dsp_reset && ($isunknown(rdata) || !model.status_matches(rdata, request_cycle, acknowledge_cycle, detail)))
+      if (!transfer_saw_dsp_reset && (!model.status_known(rdata, request_cycle, acknowledge_cycle, detail) ||
+                                      !model.status_matches(rdata, request_cycle, acknowledge_cycle, detail)))
         fail($sformatf("STATUS read %h: %s", rdata, detail));
     end else if (address == ADDRESS_UPDATE_CYCLES) begin
       if ($isunknown(rdata) || rdata[31:16] != 0 || (rdata != 0 && (rdata < 32'(511 + model.taps) || rdata > PASS_LONGEST)))
@@ -954,7 +955,7 @@
     @(negedge clk_cfg);
     cfg_req = 0;
     transfer_open = 0;
-    if ($isunknown(id) || id[31:8] != 24'hDA5701 || id[7:0] < 8 || id[7:0] > 16)
+    if ($isunknown(id) || id[31:8] != {16'hDA57, VERSION} || id[7:0] < 8 || id[7:0] > 16)
       fail($sformatf("ID reads %h", id));
     else model.taps = id[7:0];
   endtask
@@ -1905,6 +1906,7 @@
     marker_enable = 0;
     port_check(ADDRESS_STATUS);
     uncovered_bins();
+    drive_clip();
   endtask
 
   // Pulse 0 (entries 0 to 63) is stepped over the first 16 bins of pulse 1 (entries 64 to 127),
@@ -1993,6 +1995,138 @@
              model.updates - updates, int'(signed_field(model.drive_word[80], 24)));
   endtask
 
+  // Updates of exactly `count` intervals at k = 0, with the loop off again before the next one.
+  task automatic clip_updates(input int count);
+    int updates;
+    port_sync();
+    updates = model.updates;
+    port_write(ADDRESS_CONTROL, 1);
+    wait_markers(count + 1);
+    port_write(ADDRESS_CONTROL, 0);
+    wait_markers(2);
+    wait_pass();
+    wait_clear();
+    if (model.updates != updates + count)
+      fail($sformatf("bench: %0d updates where %0d were planned", model.updates - updates, count));
+  endtask
+
+  // Sixteen captured bins with the ADC at 0, a unity filter and full gain, so a target of
+  // +-CLIP_ERROR moves a drive entry by exactly +-delta. Even bins are taken to the upper rail and
+  // odd bins to the lower one, first exactly onto it and then one update past it. Every other
+  // bin gets no sample, so its error and its correction are 0.
+  task automatic drive_clip();
+    localparam int CLIP_ERROR = 1000;
+    localparam int DRIVE_MAX = 32'h007F_FFFF;
+    localparam int DRIVE_MIN = -32'sh0080_0000;
+    bit [31:0] clip_bit;
+    int first;
+    int delta_up;
+    int delta_down;
+    int high_before;
+    int low_before;
+    clip_bit = 32'd1 << STATUS_DRIVE_CLIPPED;
+    delta_up = int'(round_shift(4095 * saturate(round_shift(8191 * CLIP_ERROR, 13), 16), 4));
+    delta_down = int'(round_shift(4095 * saturate(round_shift(-8191 * CLIP_ERROR, 13), 16), 4));
+    first = random_between(200, 480);
+    wait_pass();
+    wait_clear();
+
+    // known drive everywhere, targets only in the captured bins
+    for (int i = 0; i < 512; i++)
+      if (!model.drive_known[i]) port_write(ADDRESS_DRIVE + 12'(i), random32() & 32'h000F_FFFF);
+    for (int i = 0; i < 16; i++) begin
+      port_write(ADDRESS_TARGET + 12'(first + i), 32'(i[0] ? -CLIP_ERROR : CLIP_ERROR));
+      port_write(ADDRESS_DRIVE + 12'(first + i), 32'(i[0] ? DRIVE_MIN - delta_down : DRIVE_MAX - delta_up));
+    end
+    frequency = 32'((64'd1 << 32) / 64'd600);
+    adc_mode = ADC_CONSTANT;
+    adc_constant = 0;
+    set_filter(model.taps / 2, 0, 8191, 0, 4095);
+    set_pulse(0, 32'h2000_0000, 32'd0, first, 16, 32'h8000, 1, 1);
+    for (int p = 1; p < 4; p++) port_write(ADDRESS_PULSE + 12'(8 * p + 4), 0);
+    port_write(ADDRESS_INTERVAL, 0);
+    port_write(ADDRESS_LOOP_DELAY, random_between(0, 31));
+    port_write(ADDRESS_COMMAND, COMMAND_COMMIT_PULSES | COMMAND_COMMIT_CAPTURE);
+    port_write(ADDRESS_STATUS, clip_bit);
+    check_status_bit(STATUS_DRIVE_CLIPPED, 0);
+    start_markers(600, 0);
+
+    // onto both rails exactly: no clip
+    high_before = model.clipped_high;
+    low_before = model.clipped_low;
+    clip_updates(1);
+    check_status_bit(STATUS_DRIVE_CLIPPED, 0);
+    for (int i = 0; i < 16; i++)
+      port_queue(0, ADDRESS_DRIVE + 12'(first + i), 0, 32'hFFFF_FFFF, 32'(i[0] ? DRIVE_MIN : DRIVE_MAX));
+    publish();
+    check_status_bit(STATUS_DRIVE_CLIPPED, 0);
+
+    // past the upper rail
+    for (int i = 1; i < 16; i += 2) port_write(ADDRESS_TARGET + 12'(first + i), 0);
+    clip_updates(1);
+    check_status_bit(STATUS_DRIVE_CLIPPED, 1);
+    port_sync();
+    if (model.clipped_high != high_before + 8 || model.clipped_low != low_before)
+      fail($sformatf("bench: %0d entries clipped high and %0d low, where 8 and 0 were planned",
+                     model.clipped_high - high_before, model.clipped_low - low_before));
+
+    // sticky over updates and a publish that do not clip
+    for (int i = 0; i < 16; i += 2) port_write(ADDRESS_TARGET + 12'(first + i), 0);
+    clip_updates(2);
+    check_status_bit(STATUS_DRIVE_CLIPPED, 1);
+    publish();
+    check_status_bit(STATUS_DRIVE_CLIPPED, 1);
+    for (int i = 0; i < 16; i++)
+      port_queue(0, ADDRESS_DRIVE + 12'(first + i), 0, 32'hFFFF_FFFF, 32'(i[0] ? DRIVE_MIN : DRIVE_MAX));
+
+    // cleared only by a one in its own bit
+    port_write(ADDRESS_STATUS, 32'h0000_0003);
+    check_status_bit(STATUS_DRIVE_CLIPPED, 1);
+    port_write(ADDRESS_STATUS, ~clip_bit);
+    check_status_bit(STATUS_DRIVE_CLIPPED, 1);
+    port_write(ADDRESS_STATUS, clip_bit);
+    check_status_bit(STATUS_DRIVE_CLIPPED, 0);
+    port_check(ADDRESS_STATUS);
+
+    // past the lower rail
+    high_before = model.clipped_high;
+    low_before = model.clipped_low;
+    for (int i = 1; i < 16; i += 2) port_write(ADDRESS_TARGET + 12'(first + i), 32'(-CLIP_ERROR));
+    clip_updates(1);
+    check_status_bit(STATUS_DRIVE_CLIPPED, 1);
+    port_sync();
+    if (model.clipped_low != low_before + 8 || model.clipped_high != high_before)
+      fail($sformatf("bench: %0d entries clipped low and %0d high, where 8 and 0 were planned",
+                     model.clipped_low - low_before, model.clipped_high - high_before));
+
+    // A clear early in a clipping update comes before the pass reaches the captured bins, so
+    // the pass sets the bit again.
+    port_write(ADDRESS_STATUS, clip_bit);
+    check_status_bit(STATUS_DRIVE_CLIPPED, 0);
+    port_write(ADDRESS_CONTROL, 1);
+    port_sync();
+    while (!(model.pass_kind == PASS_UPDATE && model.cycle >= model.pass_start + 20)) @(posedge clk_dsp);
+    port_write(ADDRESS_STATUS, clip_bit);
+    port_write(ADDRESS_CONTROL, 0);
+    wait_markers(2);
+    wait_pass();
+    wait_clear();
+    check_status_bit(STATUS_DRIVE_CLIPPED, 1);
+
+    // cleared by rst_dsp_n, and the release in the ID register
+    marker_enable = 0;
+    port_sync();
+    pulse_dsp_reset(4);
+    wait_out_of_reset();
+    check_status_bit(STATUS_DRIVE_CLIPPED, 0);
+    port_check(ADDRESS_STATUS);
+    port_queue(0, ADDRESS_ID, 0, 32'hFFFF_FF00, {16'hDA57, VERSION, 8'd0});
+    wait_clear();
+    port_check(ADDRESS_STATUS);
+    $display("drive clip at bins %0d to %0d: %0d entries clipped high and %0d low in %0d updates", first, first + 15,
+             model.clipped_high, model.clipped_low, model.clipping_updates);
+  endtask
+
   // MARKERS
   task automatic test_marker();
     int step;
--- a/tb/drongo_awg_reference.sv
+++ b/tb/drongo_awg_reference.sv
@@ -13,6 +13,8 @@
   localparam int STATUS_ACTIVE_TABLE = 7;
   localparam int STATUS_CLEAR_BUSY = 8;
   localparam int STATUS_INTERVAL_RUNNING = 9;
+  localparam int STATUS_DRIVE_CLIPPED = 10;
+  localparam int STATUS_BITS = 11;
 
   // REGISTER ADDRESSES
   localparam bit [11:0] ADDRESS_ID = 12'h000;
@@ -30,6 +32,8 @@
   localparam bit [11:0] ADDRESS_DRIVE = 12'h400;
   localparam bit [11:0] ADDRESS_TARGET = 12'h600;
 
+  localparam bit [7:0]  VERSION = 8'd2;
+
   localparam bit [31:0] COMMAND_COMMIT_PULSES = 32'h01;
   localparam bit [31:0] COMMAND_COMMIT_FILTER = 32'h02;
   localparam bit [31:0] COMMAND_COMMIT_CAPTURE = 32'h04;
@@ -130,6 +134,16 @@
     bit        adc_gap = 0;
     bit        adc_gap_unknown = 0;
     longint    adc_gap_last_event = 0;
+    bit        drive_clipped = 0;
+    bit        drive_clipped_unknown = 0;
+    bit        drive_clipped_x = 0;           // four-state runs may read X
+    longint    drive_clipped_x_until = 0;
+    longint    clip_low = 0;                  // cycles in which the last clipping pass can set the flag
+    longint    clip_high = 0;
+    bit        clip_from_unknown = 0;
+    int        clipped_high = 0;
+    int        clipped_low = 0;
+    int        clipping_updates = 0;
 
     // ACTIVE SETTINGS
     bit [31:0] position [4] = '{default: 0};
@@ -223,6 +237,7 @@
     // STATUS HISTORY
     bit [31:0] status_value_history [STATUS_HISTORY] = '{default: 0};
     bit [31:0] status_unsure_history [STATUS_HISTORY] = '{default: 0};
+    bit        status_x_history [STATUS_HISTORY] = '{default: 0};   // STATUS_DRIVE_CLIPPED may be X
     bit [31:0] status_last = 0;
     unsure_window windows [$];
 
@@ -283,6 +298,13 @@
       overrun = 0;
       adc_gap = 0;
       adc_gap_unknown = 0;
+      drive_clipped = 0;
+      drive_clipped_unknown = 0;
+      drive_clipped_x = 0;
+      drive_clipped_x_until = 0;
+      clip_low = 0;
+      clip_high = -STATUS_LAG - 1;
+      clip_from_unknown = 0;
       interval_log2 = 0;
       loop_delay = 0;
       phase = 0;
@@ -398,6 +420,7 @@
       value[STATUS_ACTIVE_TABLE] = active_table;
       value[STATUS_CLEAR_BUSY] = clear_running;
       value[STATUS_INTERVAL_RUNNING] = interval_running;
+      value[STATUS_DRIVE_CLIPPED] = drive_clipped;
       return value;
     endfunction
 
@@ -419,6 +442,8 @@
       if (value != status_last) add_window(value ^ status_last, cycle, cycle + STATUS_LAG);
       status_last = value;
       unsure = adc_gap_unknown ? (1 << STATUS_ADC_GAP) : 0;
+      if (drive_clipped_unknown) unsure |= 1 << STATUS_DRIVE_CLIPPED;
+      status_x_history[cycle % STATUS_HISTORY] = drive_clipped_x || cycle <= drive_clipped_x_until;
       for (int i = windows.size() - 1; i >= 0; i--) begin
         if (windows[i].high < cycle - 64) windows.delete(i);
         else if (windows[i].low <= cycle && cycle <= windows[i].high) unsure |= windows[i].mask;
@@ -432,15 +457,29 @@
       status_last = status_value();
     endfunction
 
+    // Only STATUS_DRIVE_CLIPPED may read X, and only where a pass met entries that were never written.
+    function bit status_known(logic [31:0] value, longint request, longint acknowledge, output string detail);
+      longint first;
+      first = request + 1;
+      if (first < acknowledge - STATUS_HISTORY + 16) first = acknowledge - STATUS_HISTORY + 16;
+      detail = "unknown bits";
+      if ($isunknown(value & ~(32'd1 << STATUS_DRIVE_CLIPPED))) return 0;
+      if (!$isunknown(value[STATUS_DRIVE_CLIPPED])) return 1;
+      for (longint c = first; c <= acknowledge; c++)
+        if (status_x_history[c % STATUS_HISTORY]) return 1;
+      detail = $sformatf("bit %0d is X where the model knows every drive entry that the passes met", STATUS_DRIVE_CLIPPED);
+      return 0;
+    endfunction
+
     function bit status_matches(bit [31:0] value, longint request, longint acknowledge, output string detail);
       longint first;
       first = request + 1;
       if (first < acknowledge - STATUS_HISTORY + 16) first = acknowledge - STATUS_HISTORY + 16;
-      if (value[31:10] != 0) begin
+      if (value[31:STATUS_BITS] != 0) begin
         detail = $sformatf("unused bits set in %08h", value);
         return 0;
       end
-      for (int b = 0; b < 10; b++) begin
+      for (int b = 0; b < STATUS_BITS; b++) begin
         bit found;
         found = 0;
         for (longint c = first; c <= acknowledge; c++)
@@ -745,6 +784,10 @@
         end
       end
       if (pass_kind == PASS_UPDATE) begin
+        int sure_clips;
+        int open_clips;
+        sure_clips = 0;
+        open_clips = 0;
         updates++;
         error_energy = energy;
         for (int b = 0; b < 512; b++) begin
@@ -754,6 +797,7 @@
         for (int i = 0; i < 512; i++) begin
           longint accumulator;
           longint filtered;
+          longint sum;
           bit known;
           accumulator = 0;
           known = drive_known[i];
@@ -764,10 +808,19 @@
             if (!error_known[index]) known = 0;
           end
           filtered = saturate(round_shift(accumulator, 13), 16);
-          drive_word[i] = 24'(saturate(signed_field(drive_word[i], 24) + round_shift(longint'(gain) * filtered, 4), 24));
+          sum = signed_field(drive_word[i], 24) + round_shift(longint'(gain) * filtered, 4);
+          drive_word[i] = 24'(saturate(sum, 24));
+          if (!known) open_clips++;
+          else if (sum != saturate(sum, 24)) begin
+            sure_clips++;
+            if (sum > 0) clipped_high++;
+            else clipped_low++;
+          end
           drive_known[i] = known;
           drive_either[i] = 0;
         end
+        if (sure_clips > 0) clipping_updates++;
+        update_clip_flag(sure_clips > 0, open_clips > 0);
       end else begin
         publishes++;
       end
@@ -780,6 +833,42 @@
       end
     endfunction
 
+    // DRIVE CLIP FLAG
+    // The model takes a whole pass at its start, while the design sets the flag at the first
+    // clipped entry, so the bit is open until the pass has surely ended. An entry that the
+    // model does not know may or may not clip, and in four-state runs an entry that was never
+    // written reads X and makes the flag X.
+    function void update_clip_flag(bit sure, bit open);
+      if (!sure && !open) return;
+      clip_low = cycle;
+      clip_high = pass_end_high;
+      clip_from_unknown = open;
+      if (sure) begin
+        if (!drive_clipped || drive_clipped_unknown)
+          add_window(1 << STATUS_DRIVE_CLIPPED, cycle, pass_end_high + STATUS_LAG);
+        if (drive_clipped_x) drive_clipped_x_until = pass_end_high + STATUS_LAG;
+        drive_clipped = 1;
+        drive_clipped_unknown = 0;
+        drive_clipped_x = 0;
+      end else if (!drive_clipped || drive_clipped_unknown) begin
+        drive_clipped_unknown = 1;
+        drive_clipped_x = 1;
+      end
+    endfunction
+
+    // A clip of a pass that runs during the transfer may come before or after the clear, so
+    // the bit then stays open until a later pass sets it again.
+    function void clear_clip_flag(longint request, longint acknowledge);
+      if (clip_high + STATUS_LAG >= request && clip_low <= acknowledge) begin
+        drive_clipped_unknown = 1;
+        if (clip_from_unknown) drive_clipped_x = 1;
+      end else begin
+        drive_clipped = 0;
+        drive_clipped_unknown = 0;
+        drive_clipped_x = 0;
+      end
+    endfunction
+
     // CAPTURE
     function bit crossing_at(longint a);
       sample_slot now_tag;
@@ -846,7 +935,7 @@
         endcase
       end
       case (address)
-        ADDRESS_ID: return {16'hDA57, 8'd1, 8'(taps)};
+        ADDRESS_ID: return {16'hDA57, VERSION, 8'(taps)};
         ADDRESS_CONTROL: return {31'd0, loop_enable};
         ADDRESS_INTERVAL: return {28'd0, interval_shadow};
         ADDRESS_LOOP_DELAY: return {27'd0, delay_shadow};
@@ -901,6 +990,7 @@
               adc_gap_unknown = adc_gap_last_event > request - 16 && adc_gap_last_event > 0;
               adc_gap = adc_gap_unknown;
             end
+            if (data[STATUS_DRIVE_CLIPPED]) clear_clip_flag(request, acknowledge);
           end
           ADDRESS_COMMAND: begin
             if (data[0]) pulse_pending = 1;
