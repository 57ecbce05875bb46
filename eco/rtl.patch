--- a/rtl/corrector.sv
+++ b/rtl/corrector.sv
@@ -227,7 +227,7 @@
 
   // FEED ISSUE AND MEMORY READ
 
-  logic       issue_fresh;         // also the target read enable
+  logic       issue_fresh;
   logic       issue_refeed;
   logic       issue_store;
   logic       issue_output;
@@ -545,7 +545,8 @@
   logic [15:0] target_rdata;
 
   assign port_target = port_strobe & (port_select == 2'd2);
-  assign target_enable = issue_fresh | port_target;
+  // A publish forces its errors to 0, so only an update reads the target.
+  assign target_enable = read_enable | port_target;
   assign target_write = !issue_fresh & port_write;
   assign target_address = issue_fresh ? read_address : port_address;
 
--- a/rtl/playback.sv
+++ b/rtl/playback.sv
@@ -54,6 +54,7 @@
   localparam int INTERP_CUT_ROWS = rows_after(INTERP_ROWS, INTERP_EARLY_LEVELS);
   localparam int AMPLITUDE_CUT_ROWS = rows_after(AMPLITUDE_ROWS, AMPLITUDE_EARLY_LEVELS);
 
+  logic        live_sample;
   logic        port_table;
   logic        idle_enable;
   logic        idle_write;
@@ -121,9 +122,11 @@
   logic        stage5_bank;
 
   // TABLE PINS
-  // The table named by stage1_select is read every cycle. The other one is
-  // idle and takes the corrector's writes during a pass and port accesses
-  // outside it, so the two never meet.
+  // The table named by stage1_select is read only for a valid sample with a
+  // nonzero amplitude, since the DAC rank gives 0 for every other. The other
+  // table is idle and takes the corrector's writes during a pass and port
+  // accesses outside it, so the two never meet.
+  assign live_sample = stage1_valid & (stage1_amplitude != 16'd0);
   assign port_table = port_strobe & (port_select == 2'd0);
   assign idle_enable = table_write_enable | port_table;
   assign idle_write = table_write_enable | (port_table & port_write);
@@ -131,7 +134,7 @@
   assign idle_wdata = table_write_enable ? table_write_data : port_wdata;
 
   for (genvar t = 0; t < 2; t++) begin : table_pins
-    assign table_enable[t] = (stage1_select == t[0]) | idle_enable;
+    assign table_enable[t] = (stage1_select == t[0]) ? live_sample : idle_enable;
     assign table_write[t] = (stage1_select != t[0]) & idle_write;
     assign table_address[t] = (stage1_select == t[0]) ? stage1_address : idle_address;
   end
