--- a/rtl/corrector.sv
+++ b/rtl/corrector.sv
@@ -34,6 +34,7 @@
   output logic               swap_request,
   output logic               engine_busy,
   output logic               overrun_event,
+  output logic               drive_clip_event,   // an update pass's drive entry clipped
   output logic [15:0]        update_cycles,
   output logic               interval_running,
   input  logic               port_strobe,
@@ -397,6 +398,10 @@
   assign drive_sum = {drive_read_data[23], drive_read_data} + {stage3_delta[23], stage3_delta};
   assign drive_next = (drive_sum[24] == drive_sum[23]) ? drive_sum[23:0] : {drive_sum[24], {23{!drive_sum[24]}}};
   assign sample_wide = {drive_next[23], drive_next[23:8]} + 17'(drive_next[7]);
+
+  // The entry that stage4_write writes in the next cycle is clipped: the
+  // saturation select of drive_next, in an update pass.
+  assign drive_clip_event = stage3_output & !pass_publish & (drive_sum[24] != drive_sum[23]);
   assign sample_next = (sample_wide[16] == sample_wide[15]) ? sample_wide[15:0] : {sample_wide[16], {15{!sample_wide[16]}}};
 
   logic [23:0] stage4_drive;
--- a/rtl/drongo_awg.sv
+++ b/rtl/drongo_awg.sv
@@ -97,6 +97,7 @@
   logic [31:0]        table_write_data;
   logic               engine_busy;
   logic               overrun_event;
+  logic               drive_clip_event;
   logic [15:0]        update_cycles;
   logic               interval_running;
 
@@ -180,6 +181,7 @@
     .clear_busy          (clear_busy),
     .adc_gap_event       (adc_gap_event),
     .overrun_event       (overrun_event),
+    .drive_clip_event    (drive_clip_event),
     .update_cycles       (update_cycles),
     .interval_running    (interval_running),
     .swap_pending        (swap_pending),
@@ -323,6 +325,7 @@
     .swap_request         (corrector_swap_request),
     .engine_busy          (engine_busy),
     .overrun_event        (overrun_event),
+    .drive_clip_event     (drive_clip_event),
     .update_cycles        (update_cycles),
     .interval_running     (interval_running),
     .port_strobe          (port_strobe),
--- a/rtl/register_bank.sv
+++ b/rtl/register_bank.sv
@@ -37,6 +37,7 @@
   input  logic               clear_busy,
   input  logic               adc_gap_event,
   input  logic               overrun_event,
+  input  logic               drive_clip_event,
   input  logic [15:0]        update_cycles,
   input  logic               interval_running,
   input  logic               swap_pending,
@@ -62,7 +63,7 @@
   localparam logic [11:0] ADDRESS_CENTRE = 12'h008;
   localparam logic [11:0] ADDRESS_PULSE = 12'h010;
   localparam logic [11:0] ADDRESS_TAP = 12'h040;
-  localparam logic [7:0]  VERSION = 8'd1;
+  localparam logic [7:0]  VERSION = 8'd2;
   localparam logic [7:0]  TAP_COUNT = 8'(TAPS);
   localparam int          STARTUP_CYCLES = 8;
 
@@ -103,6 +104,7 @@
   logic        tap_clk;
   logic        overrun_sticky;
   logic        adc_gap_sticky;
+  logic        drive_clipped;
   logic [9:0]  window_length;
 
   synchronizer #(
@@ -200,7 +202,7 @@
     case (exec_address)
       ADDRESS_ID: register_value = {16'hda57, VERSION, TAP_COUNT};
       ADDRESS_CONTROL: register_value = {31'd0, loop_enable};
-      ADDRESS_STATUS: register_value = {22'd0, interval_running, clear_busy, active_table, capture_pending, filter_pending, pulse_pending, swap_pending, engine_busy, adc_gap_sticky, overrun_sticky};
+      ADDRESS_STATUS: register_value = {21'd0, drive_clipped, interval_running, clear_busy, active_table, capture_pending, filter_pending, pulse_pending, swap_pending, engine_busy, adc_gap_sticky, overrun_sticky};
       ADDRESS_UPDATE_CYCLES: register_value = {16'd0, update_cycles};
       ADDRESS_INTERVAL: register_value = {28'd0, interval_log2_shadow};
       ADDRESS_LOOP_DELAY: register_value = {27'd0, loop_delay_shadow};
@@ -292,9 +294,11 @@
     if (!rst_n) begin
       overrun_sticky <= 1'b0;
       adc_gap_sticky <= 1'b0;
+      drive_clipped <= 1'b0;
     end else begin
       overrun_sticky <= overrun_event | (overrun_sticky & ~(write_now & (exec_address == ADDRESS_STATUS) & exec_wdata[0]));
       adc_gap_sticky <= adc_gap_event | (adc_gap_sticky & ~(write_now & (exec_address == ADDRESS_STATUS) & exec_wdata[1]));
+      drive_clipped <= drive_clip_event | (drive_clipped & ~(write_now & (exec_address == ADDRESS_STATUS) & exec_wdata[10]));
     end
   end
 
