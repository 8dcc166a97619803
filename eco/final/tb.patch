diff -ruN a/tb/alytus_pic_tb.sv b/tb/alytus_pic_tb.sv
--- a/tb/alytus_pic_tb.sv
+++ b/tb/alytus_pic_tb.sv
@@ -83,6 +83,18 @@
   localparam logic [31:0] LOST_FIELD     = 32'h0000_7F00;
 
   // ==========================================================================
+  // Final revision
+  // ==========================================================================
+
+  localparam int          REVISION_BASE  = 0;
+  localparam int          REVISION_FINAL = 1;
+  localparam logic [63:0] WEIGHT_FIELD   = 64'h0000_7F80_0000_0000;
+
+  // A one-group window reloads its lanes after each stage's write-back,
+  // outside its sweeps, for up to 2 x LANES + 75 cycles a stage.
+  localparam int          RELOAD_EXTRA   = 75;
+
+  // ==========================================================================
   // Design under test
   // ==========================================================================
 
@@ -141,6 +153,8 @@
   int expect_loss;
   int print_figures;
   int desc_stall_needed;
+  int revision;
+  int lanes;
 
   function automatic int event_trigger(int index);
     return int'(events[index][127:96]);
@@ -199,10 +213,14 @@
   // ==========================================================================
 
   int error_count;
+  int window_errors [0:MAX_WINDOWS-1];
   bit finished;
 
   task automatic fail(string text);
     error_count++;
+    if (window_index < window_count) begin
+      window_errors[window_index]++;
+    end
     if (error_count <= MAX_REPORTS) begin
       $display("MISMATCH %s at %0.3f us: %s", test_name, $realtime / 1000.0, text);
     end
@@ -218,6 +236,11 @@
       return;
     end
     finished = 1;
+    for (int i = 0; i < window_count; i++) begin
+      if (window_errors[i] > 0) begin
+        $display("test %s: %s has %0d errors", test_name, window_name(i), window_errors[i]);
+      end
+    end
     if (error_count == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -276,11 +299,16 @@
   int queue_write;
   int queue_read;
 
+  // Base vectors leave junk in the blend weight field, which the final
+  // revision reads, so their configuration writes carry the intended weight 0.
   task automatic push_packet(logic [63:0] word);
     if (queue_write >= MAX_PACKETS) begin
       fail("descriptor queue overflow in the testbench");
       return;
     end
+    if (revision == REVISION_BASE && word[63:62] == 2'b10) begin
+      word = word & ~WEIGHT_FIELD;
+    end
     packet_queue[queue_write] = word;
     queue_write++;
   endtask
@@ -454,15 +482,24 @@
     end
   endtask
 
+  function automatic int reload_cycles(int index);
+    if (window_bursts(index) == 0 || window_bursts(index) > lanes) begin
+      return 0;
+    end
+    return (window_sweeps(index) - 1) / 2 * (2 * lanes + RELOAD_EXTRA);
+  endfunction
+
   task automatic check_timing(int index, logic [31:0] word);
     int sweep;
     int cycles;
     int flags;
     int sweeps;
+    int lead;
     sweep = int'(word[10:0]);
     cycles = int'(word[26:11]);
     flags = window_flags(index);
     sweeps = window_sweeps(index);
+    lead = WINDOW_LEAD + reload_cycles(index);
     if (word[31:27] != 5'b11000) begin
       fail($sformatf("%s timing word %08h has a wrong type or reserved bits", window_name(index),
                      word));
@@ -490,11 +527,10 @@
       end
     end else if ((flags & FLAG_TIMED) != 0) begin
       if (cycles > WINDOW_LIMIT || cycles < SWEEP_MIN * sweeps
-          || cycles > sweeps * sweep + WINDOW_LEAD) begin
+          || cycles > sweeps * sweep + lead) begin
         fail($sformatf("%s window_cycles %0d outside %0d to %0d (%0d sweeps of at most %0d)",
                        window_name(index), cycles, SWEEP_MIN * sweeps,
-                       sweeps * sweep + WINDOW_LEAD < WINDOW_LIMIT ? sweeps * sweep + WINDOW_LEAD
-                                                                   : WINDOW_LIMIT,
+                       sweeps * sweep + lead < WINDOW_LIMIT ? sweeps * sweep + lead : WINDOW_LIMIT,
                        sweeps, sweep));
       end
     end else if (cycles > WINDOW_LIMIT) begin
@@ -844,6 +880,12 @@
       fail($sformatf("no vectors for test '%s' in %s", test_name, folder));
       finish_run();
     end
+    revision = int'(meta[10]);
+    lanes = int'(meta[1]);
+    if (revision != REVISION_BASE && revision != REVISION_FINAL) begin
+      fail($sformatf("unknown revision %0d in the vectors of '%s'", revision, test_name));
+      finish_run();
+    end
     sample_count = int'(meta[2]);
     event_count = int'(meta[3]);
     word_count = int'(meta[4]);
@@ -862,8 +904,9 @@
     $readmemh({folder, "events.hex"}, events, 0, event_count - 1);
     $readmemh({folder, "expect.hex"}, expected, 0, word_count - 1);
     $readmemh({folder, "windows.hex"}, windows, 0, window_count - 1);
-    $display("test %s: %0d samples, %0d events, %0d windows, %0d words, vectors for LANES = %0d",
-             test_name, sample_count, event_count, window_count, word_count, meta[1]);
+    $display("test %s: %0d samples, %0d events, %0d windows, %0d words, %s vectors for LANES = %0d",
+             test_name, sample_count, event_count, window_count, word_count,
+             revision == REVISION_FINAL ? "final" : "base", lanes);
   endtask
 
   initial begin : watchdog
@@ -924,6 +967,7 @@
     watchdog_us = 0;
     for (int i = 0; i < MAX_WINDOWS; i++) begin
       bursts_received[i] = 0;
+      window_errors[i] = 0;
       snapshot_low[i] = -1;
       snapshot_high[i] = -1;
     end
