--- a/tb/drongo_awg_tb.sv
+++ b/tb/drongo_awg_tb.sv
@@ -388,16 +388,16 @@
 
   // SRAM ENABLES
   // Each port stream below is walked by a pass in one run of 512 edges at 512 addresses in a
-  // row, and enabled for exactly one edge by a register-port transfer to its memory. Both
-  // playback tables read at one edge is the port read of the idle one.
+  // row, and enabled for exactly one edge by a register-port transfer to its memory. The
+  // active playback table is read exactly for each live sample, so any further table read is
+  // the port read of the idle one.
   localparam int STREAM_TABLE0_WRITE = 0;
   localparam int STREAM_TABLE1_WRITE = 1;
-  localparam int STREAM_TABLE_READ = 2;
-  localparam int STREAM_DRIVE_READ = 3;
-  localparam int STREAM_DRIVE_WRITE = 4;
-  localparam int STREAM_TARGET_READ = 5;
-  localparam int STREAM_TARGET_WRITE = 6;
-  localparam int STREAMS = 7;
+  localparam int STREAM_DRIVE_READ = 2;
+  localparam int STREAM_DRIVE_WRITE = 3;
+  localparam int STREAM_TARGET_READ = 4;
+  localparam int STREAM_TARGET_WRITE = 5;
+  localparam int STREAMS = 6;
   localparam int MEMORY_NONE = 0;
   localparam int MEMORY_TABLE = 1;
   localparam int MEMORY_DRIVE = 2;
@@ -406,13 +406,13 @@
   localparam int WINDOW_HOLD = 6;
 
   string     stream_names [STREAMS] = '{"playback table 0 written", "playback table 1 written",
-                                        "both playback tables read", "drive memory read", "drive memory written",
-                                        "target memory read", "target memory written"};
-  int        stream_memory [STREAMS] = '{MEMORY_TABLE, MEMORY_TABLE, MEMORY_TABLE, MEMORY_DRIVE, MEMORY_DRIVE,
-                                         MEMORY_TARGET, MEMORY_TARGET};
-  bit        stream_writes [STREAMS] = '{1, 1, 0, 0, 1, 0, 1};
+                                        "drive memory read", "drive memory written", "target memory read",
+                                        "target memory written"};
+  int        stream_memory [STREAMS] = '{MEMORY_TABLE, MEMORY_TABLE, MEMORY_DRIVE, MEMORY_DRIVE, MEMORY_TARGET,
+                                         MEMORY_TARGET};
+  bit        stream_writes [STREAMS] = '{1, 1, 0, 1, 0, 1};
   string     memory_names [4] = '{"", "TABLE", "DRIVE", "TARGET"};
-  bit        stream_passes [STREAMS] = '{1, 1, 0, 1, 1, 1, 0};
+  bit        stream_passes [STREAMS] = '{1, 1, 1, 1, 1, 0};
   int        run_length [STREAMS] = '{default: 0};
   bit [8:0]  run_next [STREAMS] = '{default: 0};
   bit        run_cut [STREAMS] = '{default: 0};
@@ -439,6 +439,13 @@
   int        sweep_next [2] = '{-1, -1};
   int        sweeps = 0;
 
+  localparam int TABLE_LATENCY = 5;                  // SRAM rank to dac_valid as sampled here
+  localparam int SAMPLE_LATENCY = 7;                 // the model's sample to dac_valid
+  int        table_reads [8] = '{default: 0};        // tables read at each of the last edges
+  int        table_window [8] = '{default: 0};
+  bit        table_reset [8] = '{default: 0};
+  bit        sample_live [8] = '{default: 0};
+
   function automatic void watch_fail(string message);
     if (!watch_failed) fail({"SRAM enables: ", message});
     watch_failed = 1;
@@ -497,6 +504,8 @@
         bursts_total[s]++;
         if (s == STREAM_DRIVE_WRITE && model.pass_kind != PASS_UPDATE)
           watch_fail("drive memory written by a pass that is not an update");
+        if (s == STREAM_TARGET_READ && model.pass_kind != PASS_UPDATE)
+          watch_fail("target memory read by a publish");
       end else begin
         watch_fail($sformatf("%s for %0d edges in a row, where a pass takes 512 and a register-port access one",
                              stream_names[s], run_length[s]));
@@ -521,6 +530,50 @@
     end
   endfunction
 
+  // The model's sample of this cycle comes from a pulse of nonzero amplitude. The lowest
+  // pulse wins, as in the model.
+  function automatic bit model_sample_live();
+    for (int p = 0; p < 4; p++)
+      if (model.enable[p] && {32'd0, 32'(model.phase - model.position[p])} < ({54'd0, model.length[p]} << 23))
+        return model.amplitude[p] != 16'd0;
+    return 0;
+  endfunction
+
+  // The reads of each edge wait here until dac_valid shows whether the sample then entering the
+  // SRAM rank is valid. It is live if it is valid and from a pulse of nonzero amplitude. A reset
+  // edge has no live sample, and an edge that a later reset cuts off from the DAC is not judged.
+  function automatic void table_edge(bit read0, bit read1);
+    int slot;
+    int extra;
+    bit live;
+    longint edge_cycle;
+    slot = int'(model.cycle % 8);
+    table_reads[slot] = int'(read0) + int'(read1);
+    table_window[slot] = window_memory == MEMORY_TABLE && !window_write ? window_number : 0;
+    table_reset[slot] = dsp_in_reset;
+    sample_live[slot] = model_sample_live();
+    if (watch_edges <= SAMPLE_LATENCY) return;
+
+    edge_cycle = model.cycle - TABLE_LATENCY;
+    slot = int'(edge_cycle % 8);
+    if (table_reset[slot]) live = 0;
+    else if (dsp_reset_last > edge_cycle) return;
+    else live = model.expect_valid && sample_live[(model.cycle - SAMPLE_LATENCY) % 8];
+    extra = table_reads[slot] - int'(live);
+    if (extra < 0)
+      watch_fail($sformatf("neither playback table is read for the live sample of cycle %0d", edge_cycle));
+    else if (extra > 1)
+      watch_fail($sformatf("both playback tables read with no live sample at cycle %0d", edge_cycle));
+    else if (extra == 1 && table_window[slot] == 0)
+      watch_fail($sformatf("%s at cycle %0d, outside a register-port read of TABLE",
+                           table_reads[slot] == 2 ? "both playback tables read" : "playback table read with no live sample",
+                           edge_cycle));
+    else if (extra == 1 && table_window[slot] == window_number) begin
+      window_accesses++;
+      port_accesses++;
+    end
+  endfunction
+
   // A bank word is written back one edge after an update read and three edges after a crossing
   // read, at the address read. Any other write belongs to a clear, which walks 0 to 511. A bin
   // crossed twice within three edges has two reads of one word in flight, so the older one is
@@ -611,10 +664,9 @@
         read1 = sram_watch::read[sram_watch::PLAYBACK_TABLE1];
         write0 = sram_watch::write[sram_watch::PLAYBACK_TABLE0];
         write1 = sram_watch::write[sram_watch::PLAYBACK_TABLE1];
-        if (!read0 && !read1) watch_fail("neither playback table is read");
+        table_edge(read0, read1);
         stream_edge(STREAM_TABLE0_WRITE, write0, sram_watch::write_address[sram_watch::PLAYBACK_TABLE0]);
         stream_edge(STREAM_TABLE1_WRITE, write1, sram_watch::write_address[sram_watch::PLAYBACK_TABLE1]);
-        stream_edge(STREAM_TABLE_READ, read0 && read1, sram_watch::read_address[sram_watch::PLAYBACK_TABLE0]);
 
         // drive and target
         stream_edge(STREAM_DRIVE_READ, sram_watch::read[sram_watch::DRIVE_MEMORY],
@@ -633,20 +685,22 @@
     end
   end
 
-  // Every pass reads the target, then reads the drive, then writes the idle table, and only an
-  // update writes the drive, so the counts of whole runs keep this order at any time.
+  // Every pass reads the drive, then writes the idle table. Only an update reads the target,
+  // before its drive reads, and writes the drive after them. Passes never overlap, so the counts
+  // of whole runs keep this order at any time.
   function automatic void check_memory_counts();
     int tables;
     close_window();
     tables = bursts[STREAM_TABLE0_WRITE] + bursts[STREAM_TABLE1_WRITE];
     if (!watch_armed && !watch_failed) watch_fail("no SRAM enable was checked");
-    else if (!watch_failed && !(tables <= bursts[STREAM_DRIVE_READ] && bursts[STREAM_DRIVE_READ] <= bursts[STREAM_TARGET_READ] &&
-                                bursts[STREAM_TARGET_READ] <= tables + 1 &&
+    else if (!watch_failed && !(tables <= bursts[STREAM_DRIVE_READ] && bursts[STREAM_DRIVE_READ] <= tables + 1 &&
+                                bursts[STREAM_DRIVE_WRITE] <= bursts[STREAM_TARGET_READ] &&
+                                bursts[STREAM_TARGET_READ] <= bursts[STREAM_DRIVE_WRITE] + 1 &&
                                 bursts[STREAM_DRIVE_WRITE] <= bursts[STREAM_DRIVE_READ]))
       watch_fail($sformatf("passes since the last reset: %0d target reads, %0d drive reads, %0d drive writes, %0d table writes",
                            bursts[STREAM_TARGET_READ], bursts[STREAM_DRIVE_READ], bursts[STREAM_DRIVE_WRITE], tables));
     $display("SRAM enables over %0d edges: passes %0d, updates %0d, bank clears %0d, register-port accesses %0d",
-             watch_edges, bursts_total[STREAM_TARGET_READ], bursts_total[STREAM_DRIVE_WRITE], sweeps, port_accesses);
+             watch_edges, bursts_total[STREAM_DRIVE_READ], bursts_total[STREAM_DRIVE_WRITE], sweeps, port_accesses);
   endfunction
 
   // REGISTER PORT
