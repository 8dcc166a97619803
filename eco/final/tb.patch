diff -ruN a/tb/alytus_pic_tb.sv b/tb/alytus_pic_tb.sv
--- a/tb/alytus_pic_tb.sv
+++ b/tb/alytus_pic_tb.sv
@@ -84,6 +84,22 @@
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
+  // Meta flags of vectors that carry the transmitted data (data.hex)
+  localparam int          DATA_EQUAL     = 4;
+  localparam int          DATA_COUNT     = 8;
+
+  // ==========================================================================
   // Design under test
   // ==========================================================================
 
@@ -142,6 +158,10 @@
   int expect_loss;
   int print_figures;
   int desc_stall_needed;
+  int revision;
+  int lanes;
+  int data_rule;
+  logic [63:0] transmitted [0:MAX_WORDS-1];
 
   function automatic int event_trigger(int index);
     return int'(events[index][127:96]);
@@ -200,10 +220,16 @@
   // ==========================================================================
 
   int error_count;
+  int window_errors [0:MAX_WINDOWS-1];
+  int sign_errors [0:MAX_WINDOWS-1];
+  int data_symbols [0:MAX_WINDOWS-1];
   bit finished;
 
   task automatic fail(string text);
     error_count++;
+    if (window_index < window_count) begin
+      window_errors[window_index]++;
+    end
     if (error_count <= MAX_REPORTS) begin
       $display("MISMATCH %s at %0.3f us: %s", test_name, $realtime / 1000.0, text);
     end
@@ -219,6 +245,11 @@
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
@@ -277,11 +308,16 @@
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
@@ -471,15 +507,65 @@
     end
   endtask
 
+  // A symbol word against the data sent: every symbol equal, or sign errors
+  // counted, a zero counting as positive as the decisions of re-estimation do.
+  task automatic check_data(int index, int position, logic [31:0] word);
+    logic [63:0] line;
+    logic [7:0]  got;
+    logic [7:0]  sent;
+    line = transmitted[window_first(index) + position];
+    if (data_rule == 0 || line[63:32] == 32'h0) begin
+      return;
+    end
+    for (int j = 0; j < 4; j++) begin
+      got = word[8*j +: 8];
+      sent = line[8*j +: 8];
+      data_symbols[index]++;
+      if ((data_rule & DATA_EQUAL) != 0 && got != sent) begin
+        fail($sformatf("%s burst %0d symbol %0d is %s, the data sent %s", window_name(index),
+                       position / 9, 4 * (position % 9 - 1) + j, symbol_text(got),
+                       symbol_text(sent)));
+      end
+      if ((data_rule & DATA_COUNT) != 0) begin
+        sign_errors[index] += int'(got[3] != sent[3]) + int'(got[7] != sent[7]);
+      end
+    end
+  endtask
+
+  task automatic report_data();
+    int checked;
+    checked = 0;
+    for (int i = 0; i < window_count; i++) begin
+      checked += data_symbols[i];
+      if ((data_rule & DATA_COUNT) != 0 && data_symbols[i] > 0) begin
+        $display("FIGURE sign_errors %0d of %0d components, %s", sign_errors[i],
+                 2 * data_symbols[i], window_name(i));
+      end
+    end
+    $display("test %s: %0d symbols checked against the data sent", test_name, checked);
+    if (checked == 0) begin
+      fail("no symbol was checked against the data sent");
+    end
+  endtask
+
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
@@ -507,11 +593,10 @@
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
@@ -716,6 +801,9 @@
       end
 
       // advance
+      if (position < 9 * bursts && position % 9 != 0) begin
+        check_data(index, position, word);
+      end
       if (word_position < 9 * bursts && word_position % 9 == 8) begin
         bursts_received[index]++;
       end
@@ -923,6 +1011,13 @@
       fail($sformatf("no vectors for test '%s' in %s", test_name, folder));
       finish_run();
     end
+    revision = int'(meta[10]);
+    lanes = int'(meta[1]);
+    data_rule = int'(meta[7]) & (DATA_EQUAL | DATA_COUNT);
+    if (revision != REVISION_BASE && revision != REVISION_FINAL) begin
+      fail($sformatf("unknown revision %0d in the vectors of '%s'", revision, test_name));
+      finish_run();
+    end
     sample_count = int'(meta[2]);
     event_count = int'(meta[3]);
     word_count = int'(meta[4]);
@@ -941,8 +1036,12 @@
     $readmemh({folder, "events.hex"}, events, 0, event_count - 1);
     $readmemh({folder, "expect.hex"}, expected, 0, word_count - 1);
     $readmemh({folder, "windows.hex"}, windows, 0, window_count - 1);
-    $display("test %s: %0d samples, %0d events, %0d windows, %0d words, vectors for LANES = %0d",
-             test_name, sample_count, event_count, window_count, word_count, meta[1]);
+    if (data_rule != 0) begin
+      $readmemh({folder, "data.hex"}, transmitted, 0, word_count - 1);
+    end
+    $display("test %s: %0d samples, %0d events, %0d windows, %0d words, %s vectors for LANES = %0d",
+             test_name, sample_count, event_count, window_count, word_count,
+             revision == REVISION_FINAL ? "final" : "base", lanes);
   endtask
 
   initial begin : watchdog
@@ -1003,6 +1102,9 @@
     watchdog_us = 0;
     for (int i = 0; i < MAX_WINDOWS; i++) begin
       bursts_received[i] = 0;
+      window_errors[i] = 0;
+      sign_errors[i] = 0;
+      data_symbols[i] = 0;
       snapshot_low[i] = -1;
       snapshot_high[i] = -1;
     end
@@ -1078,6 +1180,9 @@
     if (queue_read != queue_write) begin
       fail($sformatf("%0d descriptor packets never taken", queue_write - queue_read));
     end
+    if (data_rule != 0) begin
+      report_data();
+    end
     if (print_figures != 0) begin
       $display("FIGURE sweep_cycles %0d", longest_sweep);
       $display("FIGURE window_cycles %0d", longest_window);
