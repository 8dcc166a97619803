diff -ruN a/rtl/alytus_pic.sv b/rtl/alytus_pic.sv
--- a/rtl/alytus_pic.sv
+++ b/rtl/alytus_pic.sv
@@ -125,6 +125,11 @@
   logic        desc_read_valid;
   logic [7:0]  desc_read_address;
   logic [61:0] desc_read_data;
+  logic        estimate_valid;
+  logic [7:0]  estimate_address;
+  logic [1:0]  estimate_slot;
+  estimate_t   estimate;
+  logic        estimate_grant;
 
   logic        window_due;
   logic        offer_valid;
@@ -174,15 +179,20 @@
   );
 
   descriptor_bank u_descriptor_bank (
-    .clk           (clk),
-    .rst_n         (rst_n_clk),
-    .read_valid    (desc_read_valid),
-    .read_address  (desc_read_address),
-    .read_data     (desc_read_data),
-    .write_valid   (desc_write_valid),
-    .write_address (desc_write_address),
-    .write_data    (desc_write_data),
-    .write_grant   (desc_write_grant)
+    .clk              (clk),
+    .rst_n            (rst_n_clk),
+    .read_valid       (desc_read_valid),
+    .read_address     (desc_read_address),
+    .read_data        (desc_read_data),
+    .estimate_valid   (estimate_valid),
+    .estimate_address (estimate_address),
+    .estimate_slot    (estimate_slot),
+    .estimate         (estimate),
+    .estimate_grant   (estimate_grant),
+    .write_valid      (desc_write_valid),
+    .write_address    (desc_write_address),
+    .write_data       (desc_write_data),
+    .write_grant      (desc_write_grant)
   );
 
   // ==========================================================================
@@ -282,6 +292,11 @@
     .window_record_valid (window_record_valid),
     .window_record       (window_record),
     .busy                (symbol_busy),
+    .estimate_valid      (estimate_valid),
+    .estimate_address    (estimate_address),
+    .estimate_slot       (estimate_slot),
+    .estimate            (estimate),
+    .estimate_grant      (estimate_grant),
     .result_request      (result_request),
     .result_head         (result_head),
     .result_grant        (result_grant),
diff -ruN a/rtl/alytus_pkg.sv b/rtl/alytus_pkg.sv
--- a/rtl/alytus_pkg.sv
+++ b/rtl/alytus_pkg.sv
@@ -48,6 +48,7 @@
   // ==========================================================================
 
   typedef struct packed {
+    logic [7:0] blend_weight;
     logic [4:0] symbol_shift;
     logic [1:0] stages;
     logic [7:0] factor3;
@@ -56,8 +57,8 @@
     logic [7:0] factor0;
   } config_t;
 
-  // S = 3, f_0 to f_3 = 128, k = 13
-  localparam config_t CONFIG_RESET = config_t'({5'd13, 2'd3, 8'd128, 8'd128, 8'd128, 8'd128});
+  // w = 0, k = 13, S = 3, f_0 to f_3 = 128
+  localparam config_t CONFIG_RESET = config_t'({8'd0, 5'd13, 2'd3, 8'd128, 8'd128, 8'd128, 8'd128});
 
   // ==========================================================================
   // Sequencer to datapath, symbol processor and feed
@@ -76,6 +77,9 @@
     logic [7:0] factor;
     logic [4:0] symbol_shift;
     logic       symbol_half;
+    logic       write_back;
+    logic [7:0] blend_weight;
+    logic       list_slot;
   } sweep_t;
 
   // one sample word address a cycle
@@ -86,10 +90,14 @@
     logic [9:0] address;
   } sweep_step_t;
 
-  // shadow load of one lane for the next sweep
+  // one descriptor-bank word a beat: a descriptor into a lane's shadow for the
+  // next sweep, or the running sweep's own estimates or the previous stage's
   typedef struct packed {
     logic            valid;
     logic [3:0]      lane;
+    logic            descriptor;
+    logic            current;
+    logic            previous;
     logic            active;
     logic [5:0]      burst;
     logic [10:0]     offset;
diff -ruN a/rtl/descriptor_bank.sv b/rtl/descriptor_bank.sv
--- a/rtl/descriptor_bank.sv
+++ b/rtl/descriptor_bank.sv
@@ -2,7 +2,9 @@
 // descriptor_bank.sv : descriptor SRAM with lane-load priority
 // ============================================================================
 
-module descriptor_bank (
+module descriptor_bank
+  import alytus_pkg::*;
+(
   input  logic        clk,
   input  logic        rst_n,
 
@@ -11,6 +13,13 @@
   input  logic [7:0]  read_address,
   output logic [61:0] read_data,
 
+  // estimate write-back, one slot field a write
+  input  logic        estimate_valid,
+  input  logic [7:0]  estimate_address,
+  input  logic [1:0]  estimate_slot,
+  input  estimate_t   estimate,
+  output logic        estimate_grant,
+
   // descriptor writes
   input  logic        write_valid,
   input  logic [7:0]  write_address,
@@ -22,10 +31,15 @@
   logic        launch_write;
   logic [7:0]  launch_address;
   logic [63:0] launch_data;
+  logic        launch_whole;
+  logic [3:0]  launch_fields;
+  logic [63:0] launch_mask;
   logic [63:0] macro_data;
   logic [1:0]  unused_type;
 
-  assign write_grant = write_valid & ~read_valid;
+  // Lane loads first, write-backs second, descriptor writes last
+  assign estimate_grant = estimate_valid & ~read_valid;
+  assign write_grant    = write_valid & ~read_valid & ~estimate_valid;
 
   // ==========================================================================
   // Launch registers
@@ -37,25 +51,38 @@
       launch_write   <= 1'b0;
       launch_address <= 8'd0;
       launch_data    <= 64'd0;
+      launch_whole   <= 1'b0;
+      launch_fields  <= 4'd0;
     end else begin
-      launch_enable <= read_valid | write_valid;
-      launch_write  <= write_grant;
+      launch_enable <= read_valid | estimate_valid | write_valid;
+      launch_write  <= estimate_grant | write_grant;
       if (read_valid) begin
         launch_address <= read_address;
+      end else if (estimate_valid) begin
+        launch_address     <= estimate_address;
+        launch_data[39:0]  <= {4{estimate}};
+        launch_whole       <= 1'b0;
+        launch_fields      <= 4'(1) << estimate_slot;
       end else if (write_valid) begin
         launch_address <= write_address;
         launch_data    <= write_data;
+        launch_whole   <= 1'b1;
+        launch_fields  <= 4'hf;
       end
     end
   end
 
+  // a write-back changes one 10-bit estimate field and nothing above bit 39
+  assign launch_mask = {{24{launch_whole}}, {10{launch_fields[3]}}, {10{launch_fields[2]}},
+                        {10{launch_fields[1]}}, {10{launch_fields[0]}}};
+
   sram_1p_256x64 u_desc (
     .clk        (clk),
     .enable     (launch_enable),
     .write      (launch_write),
     .address    (launch_address),
     .write_data (launch_data),
-    .write_mask ({64{1'b1}}),
+    .write_mask (launch_mask),
     .read_data  (macro_data)
   );
 
diff -ruN a/rtl/estimate_writeback.sv b/rtl/estimate_writeback.sv
--- a/rtl/estimate_writeback.sv
+++ b/rtl/estimate_writeback.sv
@@ -0,0 +1,191 @@
+// ============================================================================
+// estimate_writeback.sv : slot correlation, blend and estimate write-back
+// ============================================================================
+
+module estimate_writeback
+  import alytus_pkg::*;
+#(
+  parameter int LANES = 12
+) (
+  input  logic                           clk,
+  input  logic                           rst_n,
+
+  // derotated symbols, in symbol order within each lane
+  input  logic                           valid,
+  input  logic [$clog2(LANES)-1:0]       lane,
+  input  logic [5:0]                     burst,
+  input  logic [4:0]                     symbol,
+  input  estimate_t                      estimate,
+  input  logic signed [20:0]             completed_i,
+  input  logic signed [20:0]             completed_q,
+  input  logic                           negative_i,
+  input  logic                           negative_q,
+
+  // sweep settings
+  input  logic                           enable,
+  input  logic [7:0]                     weight,
+  input  logic                           upper_word,
+  input  logic                           list_slot,
+
+  // pipeline state
+  output logic                           active,
+
+  // descriptor bank
+  output logic                           write_valid,
+  output logic [7:0]                     write_address,
+  output logic [1:0]                     write_slot,
+  output estimate_t                      write_estimate,
+  input  logic                           write_grant
+);
+
+  // ==========================================================================
+  // Decision and slot sum
+  // ==========================================================================
+
+  // D' * conj(a) with a = +-1 +- j taken from the signs of z; a zero
+  // component of z counts as positive
+  logic signed [21:0] term_i;
+  logic signed [21:0] term_q;
+  logic signed [21:0] part_ii;
+  logic signed [21:0] part_qq;
+  logic signed [21:0] part_iq;
+  logic signed [21:0] part_qi;
+
+  assign part_ii = negative_i ? -22'(completed_i) : 22'(completed_i);
+  assign part_qq = negative_q ? -22'(completed_q) : 22'(completed_q);
+  assign part_iq = negative_i ? -22'(completed_q) : 22'(completed_q);
+  assign part_qi = negative_q ? 22'(completed_i) : -22'(completed_i);
+  assign term_i  = part_ii + part_qq;
+  assign term_q  = part_iq + part_qi;
+
+  logic signed [23:0] slot_sum_i [LANES];
+  logic signed [23:0] slot_sum_q [LANES];
+  logic signed [23:0] sum_i;
+  logic signed [23:0] sum_q;
+  logic               slot_first;
+  logic               slot_last;
+
+  // Each sum starts from the rounding term 2^10 of g, so that the measured
+  // estimate is saturated straight from the sum of the slot's last symbol.
+  assign slot_first = symbol[2:0] == 3'd0;
+  assign slot_last  = symbol[2:0] == 3'd7;
+  assign sum_i      = (slot_first ? 24'sd1024 : slot_sum_i[lane]) + 24'(term_i);
+  assign sum_q      = (slot_first ? 24'sd1024 : slot_sum_q[lane]) + 24'(term_q);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      for (int l = 0; l < LANES; l++) begin
+        slot_sum_i[l] <= 24'sd0;
+        slot_sum_q[l] <= 24'sd0;
+      end
+    end else if (valid) begin
+      slot_sum_i[lane] <= sum_i;
+      slot_sum_q[lane] <= sum_q;
+    end
+  end
+
+  // ==========================================================================
+  // Measured estimate
+  // ==========================================================================
+
+  // g = sat((C + 2^10) >>> 11, -16, 15)
+  logic signed [12:0] scaled_i;
+  logic signed [12:0] scaled_q;
+  logic signed [4:0]  measured_i;
+  logic signed [4:0]  measured_q;
+  logic               measure_valid;
+  estimate_t          measure;
+  logic [5:0]         measure_burst;
+  logic [1:0]         measure_slot;
+  estimate_t          measure_estimate;
+
+  assign scaled_i = 13'(sum_i >>> 11);
+  assign scaled_q = 13'(sum_q >>> 11);
+
+  always_comb begin
+    if (scaled_i > 13'sd15) begin
+      measured_i = 5'sd15;
+    end else if (scaled_i < -13'sd16) begin
+      measured_i = -5'sd16;
+    end else begin
+      measured_i = scaled_i[4:0];
+    end
+  end
+
+  always_comb begin
+    if (scaled_q > 13'sd15) begin
+      measured_q = 5'sd15;
+    end else if (scaled_q < -13'sd16) begin
+      measured_q = -5'sd16;
+    end else begin
+      measured_q = scaled_q[4:0];
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      measure_valid    <= 1'b0;
+      measure          <= '0;
+      measure_burst    <= '0;
+      measure_slot     <= '0;
+      measure_estimate <= '0;
+    end else begin
+      measure_valid    <= valid & slot_last & enable;
+      measure.i        <= measured_i;
+      measure.q        <= measured_q;
+      measure_burst    <= burst;
+      measure_slot     <= symbol[4:3];
+      measure_estimate <= estimate;
+    end
+  end
+
+  // ==========================================================================
+  // Blend and bank request
+  // ==========================================================================
+
+  // e + ((w * (g - e) + 2^7) >>> 8) lies between e and g, so five bits hold it
+  logic signed [5:0]  difference_i;
+  logic signed [5:0]  difference_q;
+  logic signed [8:0]  weight_signed;
+  logic signed [14:0] weighted_i;
+  logic signed [14:0] weighted_q;
+  logic signed [6:0]  step_i;
+  logic signed [6:0]  step_q;
+  estimate_t          blended;
+
+  assign weight_signed = $signed({1'b0, weight});
+  assign difference_i  = 6'(measure.i) - 6'(measure_estimate.i);
+  assign difference_q  = 6'(measure.q) - 6'(measure_estimate.q);
+  assign weighted_i    = 15'(weight_signed * difference_i) + 15'sd128;
+  assign weighted_q    = 15'(weight_signed * difference_q) + 15'sd128;
+  assign step_i        = 7'(weighted_i >>> 8);
+  assign step_q        = 7'(weighted_q >>> 8);
+  assign blended.i     = 5'(7'(measure_estimate.i) + step_i);
+  assign blended.q     = 5'(7'(measure_estimate.q) + step_q);
+
+  // One request register serves every lane. The lane loads that take the
+  // bank first are made in the first 2 x LANES + 1 cycles of a despread sweep, or
+  // between sweeps, while a lane's first slot ends at least 128 cycles into
+  // the sweep, so a request is granted in the cycle after its slot is
+  // measured and the next one never finds it waiting. After stage s the
+  // estimates go to word {(s + 1) mod 2, slot, entry}, the half that held
+  // e_(s-1).
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      write_valid    <= 1'b0;
+      write_address  <= '0;
+      write_slot     <= '0;
+      write_estimate <= '0;
+    end else if (measure_valid) begin
+      write_valid    <= 1'b1;
+      write_address  <= {upper_word, list_slot, measure_burst};
+      write_slot     <= measure_slot;
+      write_estimate <= blended;
+    end else if (write_grant) begin
+      write_valid <= 1'b0;
+    end
+  end
+
+  assign active = measure_valid | write_valid;
+
+endmodule
diff -ruN a/rtl/lane.sv b/rtl/lane.sv
--- a/rtl/lane.sv
+++ b/rtl/lane.sv
@@ -48,24 +48,25 @@
   // ==========================================================================
 
   logic               load_hit;
+  logic               load_descriptor;
   logic signed [11:0] load_offset;
   logic               shadow_active;
   logic [5:0]         shadow_burst;
   logic [9:0]         shadow_base;
   logic [1:0]         shadow_last;
-  estimate_t [3:0]    shadow_estimate;
   logic [10:0]        shadow_seed;
   logic [6:0]         shadow_ones;
   logic signed [6:0]  shadow_difference;
   logic               counting;
 
-  assign load_hit    = lane_load.valid & (lane_load.lane == 4'(INDEX));
-  assign load_offset = $signed({1'b0, lane_load.offset}) - 12'sd1;
+  assign load_hit        = lane_load.valid & (lane_load.lane == 4'(INDEX));
+  assign load_descriptor = load_hit & lane_load.descriptor;
+  assign load_offset     = $signed({1'b0, lane_load.offset}) - 12'sd1;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       shadow_active <= 1'b0;
-    end else if (load_hit) begin
+    end else if (load_descriptor) begin
       shadow_active <= lane_load.active;
     end
   end
@@ -73,19 +74,18 @@
   // Base word and last early sample follow from o - 1: sample i of word t
   // lies in block w - 1 when i <= last, else in block w, with w = t - base
   always_ff @(posedge clk) begin
-    if (load_hit) begin
-      shadow_burst    <= lane_load.burst;
-      shadow_base     <= load_offset[11:2];
-      shadow_last     <= load_offset[1:0];
-      shadow_estimate <= lane_load.estimate;
-      shadow_seed     <= (lane_load.seed == 11'd0) ? 11'd1 : lane_load.seed;
+    if (load_descriptor) begin
+      shadow_burst <= lane_load.burst;
+      shadow_base  <= load_offset[11:2];
+      shadow_last  <= load_offset[1:0];
+      shadow_seed  <= (lane_load.seed == 11'd0) ? 11'd1 : lane_load.seed;
     end
   end
 
   code_generator u_code_generator (
     .clk        (clk),
     .rst_n      (rst_n),
-    .load       (load_hit),
+    .load       (load_descriptor),
     .seed       (lane_load.seed),
     .counting   (counting),
     .ones       (shadow_ones),
@@ -101,9 +101,11 @@
   logic [9:0]        active_base;
   logic [1:0]        active_last;
   estimate_t [3:0]   active_estimate;
+  estimate_t [3:0]   active_previous;
   logic [10:0]       active_seed;
   logic [6:0]        active_ones;
   logic signed [6:0] active_difference;
+  logic              estimates_ready;
   logic              despread;
   logic              need_prior;
   logic              need_prior_start;
@@ -121,13 +123,34 @@
       active_burst      <= shadow_burst;
       active_base       <= shadow_base;
       active_last       <= shadow_last;
-      active_estimate   <= shadow_estimate;
       active_seed       <= shadow_seed;
       active_ones       <= shadow_ones;
       active_difference <= shadow_difference;
     end
   end
 
+  // The sweep's estimates arrive after sweep_start, the word of e_s last.
+  // Results take theirs no earlier than the end of the first symbol, long
+  // after the last lane's load, but a respread product waits for the flag.
+  always_ff @(posedge clk) begin
+    if (load_hit & lane_load.current) begin
+      active_estimate <= lane_load.estimate;
+    end
+    if (load_hit & lane_load.previous) begin
+      active_previous <= lane_load.estimate;
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      estimates_ready <= 1'b0;
+    end else if (sweep_start) begin
+      estimates_ready <= 1'b0;
+    end else if (load_hit & lane_load.current) begin
+      estimates_ready <= 1'b1;
+    end
+  end
+
   assign despread         = sweep.despread;
   assign need_prior       = active & ~(despread & (sweep.stage == 2'd0));
   assign need_prior_start = shadow_active & ~(despread & (sweep.stage == 2'd0));
@@ -574,26 +597,34 @@
   assign result_head.value    = head.value;
 
   // ==========================================================================
-  // Respread: (1 + j) * h(m) * d, bit-serial over d
+  // Respread: (1 + j) * (e_s(m) * s_new - e_prev(m) * s_old), bit-serial
   // ==========================================================================
 
-  // u + jv = g * d with g = (1 + j) * h, formed most significant bit of d
-  // first; the sign bit weighs -16, so the first step subtracts
+  // u + jv = g * s_new - g_prev * s_old with g = (1 + j) * e_s and g_prev =
+  // (1 + j) * e_prev, formed most significant bit of the symbols first. The
+  // symbols are sign-extended to five bits to keep the five steps of the base
+  // multiplier: the first step subtracts the sign with weight -16 and the
+  // second adds it back with weight 8.
   logic               prepare_start;
   logic [4:0]         prepare_symbol;
   logic [5:0]         prepare_steps;
   logic               prepare_busy;
   logic               prepare_first;
   logic               prepare_done;
-  logic [4:0]         delta_i;
-  logic [4:0]         delta_q;
+  logic [4:0]         newer_i;
+  logic [4:0]         newer_q;
+  logic [4:0]         older_i;
+  logic [4:0]         older_q;
   logic signed [5:0]  weight_i;
   logic signed [5:0]  weight_q;
+  logic signed [5:0]  previous_i;
+  logic signed [5:0]  previous_q;
   logic signed [10:0] horner_u;
   logic signed [10:0] horner_v;
-  logic signed [6:0]  step_u;
-  logic signed [6:0]  step_v;
+  logic signed [7:0]  step_u;
+  logic signed [7:0]  step_v;
   estimate_t          prepare_estimate;
+  estimate_t          prepare_previous;
   logic               current_valid;
   logic               upcoming_valid;
   logic signed [10:0] current_u;
@@ -605,7 +636,8 @@
   assign prepare_first    = prepare_steps[5];
   assign prepare_done     = prepare_steps[0];
   assign prepare_estimate = active_estimate[prepare_symbol[4:3]];
-  assign prepare_start    = ~despread & active & prior_available & ~prepare_busy
+  assign prepare_previous = active_previous[prepare_symbol[4:3]];
+  assign prepare_start    = ~despread & active & estimates_ready & prior_available & ~prepare_busy
                           & ~(current_valid & upcoming_valid);
   assign prior_pop        = despread ? result_prior_pop : prepare_start;
 
@@ -624,20 +656,28 @@
     end
   end
 
-  assign step_u = (delta_i[4] ? 7'(weight_i) : 7'sd0) - (delta_q[4] ? 7'(weight_q) : 7'sd0);
-  assign step_v = (delta_q[4] ? 7'(weight_i) : 7'sd0) + (delta_i[4] ? 7'(weight_q) : 7'sd0);
+  assign step_u = (newer_i[4] ? 8'(weight_i) : 8'sd0) - (newer_q[4] ? 8'(weight_q) : 8'sd0)
+                - (older_i[4] ? 8'(previous_i) : 8'sd0) + (older_q[4] ? 8'(previous_q) : 8'sd0);
+  assign step_v = (newer_q[4] ? 8'(weight_i) : 8'sd0) + (newer_i[4] ? 8'(weight_q) : 8'sd0)
+                - (older_q[4] ? 8'(previous_i) : 8'sd0) - (older_i[4] ? 8'(previous_q) : 8'sd0);
 
   always_ff @(posedge clk) begin
     if (prepare_start) begin
-      delta_i  <= {prior_head.newer.i[3], prior_head.newer.i} - {prior_head.older.i[3], prior_head.older.i};
-      delta_q  <= {prior_head.newer.q[3], prior_head.newer.q} - {prior_head.older.q[3], prior_head.older.q};
-      weight_i <= {prepare_estimate.i[4], prepare_estimate.i} - {prepare_estimate.q[4], prepare_estimate.q};
-      weight_q <= {prepare_estimate.i[4], prepare_estimate.i} + {prepare_estimate.q[4], prepare_estimate.q};
-      horner_u <= 11'sd0;
-      horner_v <= 11'sd0;
+      newer_i    <= {prior_head.newer.i[3], prior_head.newer.i};
+      newer_q    <= {prior_head.newer.q[3], prior_head.newer.q};
+      older_i    <= {prior_head.older.i[3], prior_head.older.i};
+      older_q    <= {prior_head.older.q[3], prior_head.older.q};
+      weight_i   <= {prepare_estimate.i[4], prepare_estimate.i} - {prepare_estimate.q[4], prepare_estimate.q};
+      weight_q   <= {prepare_estimate.i[4], prepare_estimate.i} + {prepare_estimate.q[4], prepare_estimate.q};
+      previous_i <= {prepare_previous.i[4], prepare_previous.i} - {prepare_previous.q[4], prepare_previous.q};
+      previous_q <= {prepare_previous.i[4], prepare_previous.i} + {prepare_previous.q[4], prepare_previous.q};
+      horner_u   <= 11'sd0;
+      horner_v   <= 11'sd0;
     end else if (prepare_busy & ~prepare_done) begin
-      delta_i  <= {delta_i[3:0], 1'b0};
-      delta_q  <= {delta_q[3:0], 1'b0};
+      newer_i  <= {newer_i[3:0], 1'b0};
+      newer_q  <= {newer_q[3:0], 1'b0};
+      older_i  <= {older_i[3:0], 1'b0};
+      older_q  <= {older_q[3:0], 1'b0};
       horner_u <= prepare_first ? -11'(step_u) : (horner_u <<< 1) + 11'(step_u);
       horner_v <= prepare_first ? -11'(step_v) : (horner_v <<< 1) + 11'(step_v);
     end
diff -ruN a/rtl/lane_loader.sv b/rtl/lane_loader.sv
--- a/rtl/lane_loader.sv
+++ b/rtl/lane_loader.sv
@@ -1,5 +1,5 @@
 // ============================================================================
-// lane_loader.sv : descriptor reads into the lanes' shadow registers
+// lane_loader.sv : descriptor and estimate reads into the lanes
 // ============================================================================
 
 module lane_loader
@@ -10,12 +10,19 @@
   input  logic        clk,
   input  logic        rst_n,
 
-  // command
+  // descriptor loads for the next sweep
   input  logic        start,
   input  logic [1:0]  group,
   input  logic        slot,
   input  logic [6:0]  bursts,
 
+  // estimate loads for the sweep now starting, then its queued descriptor loads
+  input  logic        estimates,
+  input  logic [1:0]  estimate_group,
+  input  logic        stage_odd,
+  input  logic        despread,
+  input  logic        queue,
+
   // descriptor bank, data three cycles after the request
   output logic        read_valid,
   output logic [7:0]  read_address,
@@ -31,6 +38,9 @@
   typedef struct packed {
     logic       valid;
     logic [3:0] lane;
+    logic       descriptor;
+    logic       current;
+    logic       previous;
     logic       active;
     logic [5:0] burst;
   } load_tag_t;
@@ -40,6 +50,17 @@
   logic [5:0] entry;
   logic       list_slot;
   logic [6:0] list_bursts;
+  logic       estimate_run;
+  logic       two_words;
+  logic       odd_stage;
+  logic       second_word;
+  logic       upper_word;
+  logic       lane_done;
+  logic       run_done;
+  logic       queued;
+  logic [1:0] queued_group;
+  logic       queued_start;
+  logic [1:0] run_group;
   load_tag_t  tag_in;
   load_tag_t  tag_out;
   load_tag_t  [READ_LATENCY-1:0] tag;
@@ -48,26 +69,60 @@
   // Read requests
   // ==========================================================================
 
+  // Word {0, slot, entry} holds the descriptor with e_0 or e_2, and word
+  // {1, slot, entry} holds e_1 or e_3. An estimate run reads the stage's own
+  // word for each lane, after the previous stage's word in a respread sweep,
+  // so that a lane's e_s always comes last.
+  assign upper_word   = estimate_run & (odd_stage ^ (two_words & ~second_word));
   assign read_valid   = running;
-  assign read_address = {1'b0, list_slot, entry};
+  assign read_address = {upper_word, list_slot, entry};
+  assign lane_done    = second_word | ~two_words;
+  assign run_done     = running & lane_done & (lane == LAST_LANE);
+  assign queued_start = run_done & estimate_run & queued;
+  assign run_group    = start ? group : queued_group;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      running     <= 1'b0;
-      lane        <= 4'd0;
-      entry       <= 6'd0;
-      list_slot   <= 1'b0;
-      list_bursts <= 7'd0;
-    end else if (start) begin
-      running     <= 1'b1;
-      lane        <= 4'd0;
-      entry       <= 6'(group * LANES);
-      list_slot   <= slot;
-      list_bursts <= bursts;
+      running      <= 1'b0;
+      lane         <= 4'd0;
+      entry        <= 6'd0;
+      list_slot    <= 1'b0;
+      list_bursts  <= 7'd0;
+      estimate_run <= 1'b0;
+      two_words    <= 1'b0;
+      odd_stage    <= 1'b0;
+      second_word  <= 1'b0;
+      queued       <= 1'b0;
+      queued_group <= 2'd0;
+    end else if (estimates) begin
+      running      <= 1'b1;
+      lane         <= 4'd0;
+      entry        <= 6'(estimate_group * LANES);
+      list_slot    <= slot;
+      list_bursts  <= bursts;
+      estimate_run <= 1'b1;
+      two_words    <= ~despread;
+      odd_stage    <= stage_odd;
+      second_word  <= 1'b0;
+      queued       <= queue;
+      queued_group <= group;
+    end else if (start || queued_start) begin
+      running      <= 1'b1;
+      lane         <= 4'd0;
+      entry        <= 6'(run_group * LANES);
+      list_slot    <= start ? slot : list_slot;
+      list_bursts  <= start ? bursts : list_bursts;
+      estimate_run <= 1'b0;
+      two_words    <= 1'b0;
+      second_word  <= 1'b0;
+      queued       <= 1'b0;
     end else if (running) begin
-      running <= (lane != LAST_LANE);
-      lane    <= lane + 4'd1;
-      entry   <= entry + 6'd1;
+      second_word <= two_words & ~second_word;
+      if (lane_done) begin
+        running <= (lane != LAST_LANE);
+        lane    <= lane + 4'd1;
+        entry   <= entry + 6'd1;
+      end
     end
   end
 
@@ -75,10 +130,13 @@
   // Tags aligned with the read data
   // ==========================================================================
 
-  assign tag_in.valid  = running;
-  assign tag_in.lane   = lane;
-  assign tag_in.active = ({1'b0, entry} < list_bursts);
-  assign tag_in.burst  = entry;
+  assign tag_in.valid      = running;
+  assign tag_in.lane       = lane;
+  assign tag_in.descriptor = ~estimate_run;
+  assign tag_in.current    = estimate_run & lane_done;
+  assign tag_in.previous   = estimate_run & ~lane_done;
+  assign tag_in.active     = ({1'b0, entry} < list_bursts);
+  assign tag_in.burst      = entry;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -90,17 +148,24 @@
 
   assign tag_out = tag[READ_LATENCY-1];
 
+  // ==========================================================================
+  // Lane load
+  // ==========================================================================
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       lane_load <= '0;
     end else begin
-      lane_load.valid    <= tag_out.valid;
-      lane_load.lane     <= tag_out.lane;
-      lane_load.active   <= tag_out.active;
-      lane_load.burst    <= tag_out.burst;
-      lane_load.offset   <= read_data[61:51];
-      lane_load.seed     <= read_data[50:40];
-      lane_load.estimate <= read_data[39:0];
+      lane_load.valid      <= tag_out.valid;
+      lane_load.lane       <= tag_out.lane;
+      lane_load.descriptor <= tag_out.descriptor;
+      lane_load.current    <= tag_out.current;
+      lane_load.previous   <= tag_out.previous;
+      lane_load.active     <= tag_out.active;
+      lane_load.burst      <= tag_out.burst;
+      lane_load.offset     <= read_data[61:51];
+      lane_load.seed       <= read_data[50:40];
+      lane_load.estimate   <= read_data[39:0];
     end
   end
 
diff -ruN a/rtl/list_manager.sv b/rtl/list_manager.sv
--- a/rtl/list_manager.sv
+++ b/rtl/list_manager.sv
@@ -351,7 +351,7 @@
     if (!rst_n) begin
       config_q <= CONFIG_RESET;
     end else if (take && !discard && packet_type == PACKET_CONFIG) begin
-      config_q <= packet_data[38:0];
+      config_q <= packet_data[46:0];
     end
   end
 
diff -ruN a/rtl/sequencer.sv b/rtl/sequencer.sv
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -98,6 +98,7 @@
   logic        launch_despread;
   logic [1:0]  launch_group;
   logic        launch_partial;
+  logic        launch_write_back;
 
   // timing
   logic [6:0]  preload_count;
@@ -195,6 +196,9 @@
   // stage 0 and the first respread of stage 1 use the carried first half only
   assign launch_partial = (launch_stage == 2'd0) | ((launch_stage == 2'd1) & ~launch_despread & (launch_group == 2'd0));
 
+  // every despread sweep but the last stage's writes its estimates back
+  assign launch_write_back = launch_despread & (launch_stage != last_stage);
+
   // ==========================================================================
   // Control
   // ==========================================================================
@@ -325,6 +329,9 @@
       sweep_next.replica_use_second = ~launch_partial;
       sweep_next.symbol_shift       = window_config.symbol_shift;
       sweep_next.symbol_half        = half;
+      sweep_next.write_back         = launch_write_back;
+      sweep_next.blend_weight       = window_config.blend_weight;
+      sweep_next.list_slot          = list_slot;
       case (launch_stage)
         2'd0:    sweep_next.factor = window_config.factor0;
         2'd1:    sweep_next.factor = window_config.factor1;
@@ -430,23 +437,30 @@
     end
   end
 
-  // the next sweep's group is loaded right after this sweep's shadows move
-  assign load_start = (window_start & (groups != 3'd0)) | (sweep_start & next_exists & ~aborting);
+  // Each sweep first loads its own estimates into the active sets, then the
+  // next sweep's descriptors into the shadows, which are free once this
+  // sweep's shadows have moved
+  assign load_start = window_start & (groups != 3'd0);
   assign load_group = window_start ? 2'd0 : next_group;
 
   lane_loader #(
     .LANES (LANES)
   ) u_loader (
-    .clk          (clk),
-    .rst_n        (rst_n),
-    .start        (load_start),
-    .group        (load_group),
-    .slot         (list_slot),
-    .bursts       (bursts),
-    .read_valid   (read_valid),
-    .read_address (read_address),
-    .read_data    (read_data),
-    .lane_load    (lane_load)
+    .clk            (clk),
+    .rst_n          (rst_n),
+    .start          (load_start),
+    .group          (load_group),
+    .slot           (list_slot),
+    .bursts         (bursts),
+    .estimates      (sweep_start),
+    .estimate_group (group),
+    .stage_odd      (stage[0]),
+    .despread       (despread),
+    .queue          (next_exists & ~aborting),
+    .read_valid     (read_valid),
+    .read_address   (read_address),
+    .read_data      (read_data),
+    .lane_load      (lane_load)
   );
 
   // ==========================================================================
diff -ruN a/rtl/symbol_path.sv b/rtl/symbol_path.sv
--- a/rtl/symbol_path.sv
+++ b/rtl/symbol_path.sv
@@ -21,6 +21,13 @@
   input  window_record_t              window_record,
   output logic                        busy,
 
+  // estimate write-back
+  output logic                        estimate_valid,
+  output logic [7:0]                  estimate_address,
+  output logic [1:0]                  estimate_slot,
+  output estimate_t                   estimate,
+  input  logic                        estimate_grant,
+
   // lanes
   input  logic         [LANES-1:0]    result_request,
   input  lane_result_t [LANES-1:0]    result_head,
@@ -46,21 +53,30 @@
   logic [7:0] sweep_factor;
   logic [4:0] sweep_shift;
   logic       sweep_half;
+  logic       sweep_write_back;
+  logic [7:0] sweep_weight;
+  logic       sweep_list_slot;
 
   // The add-back is zero at stage 0, where the factor weights the carry
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      sweep_despread <= 1'b0;
-      sweep_stage    <= '0;
-      sweep_factor   <= '0;
-      sweep_shift    <= '0;
-      sweep_half     <= 1'b0;
+      sweep_despread   <= 1'b0;
+      sweep_stage      <= '0;
+      sweep_factor     <= '0;
+      sweep_shift      <= '0;
+      sweep_half       <= 1'b0;
+      sweep_write_back <= 1'b0;
+      sweep_weight     <= '0;
+      sweep_list_slot  <= 1'b0;
     end else if (sweep_start) begin
-      sweep_despread <= sweep.despread;
-      sweep_stage    <= sweep.stage;
-      sweep_factor   <= (sweep.stage == 2'd0) ? 8'd0 : sweep.factor;
-      sweep_shift    <= sweep.symbol_shift;
-      sweep_half     <= sweep.symbol_half;
+      sweep_despread   <= sweep.despread;
+      sweep_stage      <= sweep.stage;
+      sweep_factor     <= (sweep.stage == 2'd0) ? 8'd0 : sweep.factor;
+      sweep_shift      <= sweep.symbol_shift;
+      sweep_half       <= sweep.symbol_half;
+      sweep_write_back <= sweep.write_back;
+      sweep_weight     <= sweep.blend_weight;
+      sweep_list_slot  <= sweep.list_slot;
     end
   end
 
@@ -107,12 +123,20 @@
     .symbol_shift      (sweep_shift),
     .bank              (sweep_stage[0]),
     .half              (sweep_half),
+    .write_back        (sweep_write_back),
+    .blend_weight      (sweep_weight),
+    .list_slot         (sweep_list_slot),
     .active            (processor_active),
     .write_valid       (write_valid),
     .write_bank        (write_bank),
     .write_address     (write_address),
     .write_symbol      (write_symbol),
-    .write_byte_enable (write_byte_enable)
+    .write_byte_enable (write_byte_enable),
+    .estimate_valid    (estimate_valid),
+    .estimate_address  (estimate_address),
+    .estimate_slot     (estimate_slot),
+    .estimate          (estimate),
+    .estimate_grant    (estimate_grant)
   );
 
   // ==========================================================================
diff -ruN a/rtl/symbol_processor.sv b/rtl/symbol_processor.sv
--- a/rtl/symbol_processor.sv
+++ b/rtl/symbol_processor.sv
@@ -19,6 +19,9 @@
   input  logic         [4:0]       symbol_shift,
   input  logic                     bank,
   input  logic                     half,
+  input  logic                     write_back,
+  input  logic         [7:0]       blend_weight,
+  input  logic                     list_slot,
 
   // pipeline state
   output logic                     active,
@@ -28,23 +31,37 @@
   output logic                     write_bank,
   output logic         [8:0]       write_address,
   output symbol_t                  write_symbol,
-  output logic         [7:0]       write_byte_enable
+  output logic         [7:0]       write_byte_enable,
+
+  // estimate write-back
+  output logic                     estimate_valid,
+  output logic         [7:0]       estimate_address,
+  output logic         [1:0]       estimate_slot,
+  output estimate_t                estimate,
+  input  logic                     estimate_grant
 );
 
   localparam int RESULT_BITS = $bits(lane_result_t);
+  localparam int INDEX_BITS  = $clog2(LANES);
+
+  typedef logic [INDEX_BITS-1:0] lane_index_t;
 
   // ==========================================================================
   // Head capture
   // ==========================================================================
 
   logic [RESULT_BITS-1:0] selected;
+  logic [INDEX_BITS-1:0]  selected_lane;
   lane_result_t           captured;
   logic                   captured_valid;
+  logic [INDEX_BITS-1:0]  captured_lane;
 
   always_comb begin
-    selected = '0;
+    selected      = '0;
+    selected_lane = '0;
     for (int l = 0; l < LANES; l++) begin
-      selected = selected | (head[l] & {RESULT_BITS{grant[l]}});
+      selected      = selected | (head[l] & {RESULT_BITS{grant[l]}});
+      selected_lane = selected_lane | (INDEX_BITS'(l) & {INDEX_BITS{grant[l]}});
     end
   end
 
@@ -52,9 +69,11 @@
     if (!rst_n) begin
       captured_valid <= 1'b0;
       captured       <= '0;
+      captured_lane  <= '0;
     end else begin
       captured_valid <= |grant;
       captured       <= lane_result_t'(selected);
+      captured_lane  <= selected_lane;
     end
   end
 
@@ -69,6 +88,7 @@
   estimate_t          replica_estimate;
   logic        [5:0]  replica_burst;
   logic        [4:0]  replica_symbol;
+  lane_index_t        replica_lane;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -79,6 +99,7 @@
       replica_estimate <= '0;
       replica_burst    <= '0;
       replica_symbol   <= '0;
+      replica_lane     <= '0;
     end else begin
       replica_valid    <= captured_valid;
       replica_i        <= 10'(captured.estimate.i * captured.prior.i) - 10'(captured.estimate.q * captured.prior.q);
@@ -87,6 +108,7 @@
       replica_estimate <= captured.estimate;
       replica_burst    <= captured.burst;
       replica_symbol   <= captured.symbol;
+      replica_lane     <= captured_lane;
     end
   end
 
@@ -104,6 +126,7 @@
   estimate_t          restored_estimate;
   logic        [5:0]  restored_burst;
   logic        [4:0]  restored_symbol;
+  lane_index_t        restored_lane;
 
   assign factor_signed = $signed({1'b0, factor});
   assign doubled_i     = $signed({replica_value.i[19], replica_value.i, 1'b0}) + 22'(factor_signed * replica_i);
@@ -117,6 +140,7 @@
       restored_estimate <= '0;
       restored_burst    <= '0;
       restored_symbol   <= '0;
+      restored_lane     <= '0;
     end else begin
       restored_valid    <= replica_valid;
       restored_i        <= 21'(doubled_i >>> 1);
@@ -124,6 +148,7 @@
       restored_estimate <= replica_estimate;
       restored_burst    <= replica_burst;
       restored_symbol   <= replica_symbol;
+      restored_lane     <= replica_lane;
     end
   end
 
@@ -138,24 +163,36 @@
   logic               product_valid;
   logic        [5:0]  product_burst;
   logic        [4:0]  product_symbol;
+  lane_index_t        product_lane;
+  estimate_t          product_estimate;
+  logic signed [20:0] product_completed_i;
+  logic signed [20:0] product_completed_q;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      product_valid  <= 1'b0;
-      product_ii     <= '0;
-      product_qq     <= '0;
-      product_qi     <= '0;
-      product_iq     <= '0;
-      product_burst  <= '0;
-      product_symbol <= '0;
-    end else begin
-      product_valid  <= restored_valid;
-      product_ii     <= 26'(restored_i * restored_estimate.i);
-      product_qq     <= 26'(restored_q * restored_estimate.q);
-      product_qi     <= 26'(restored_q * restored_estimate.i);
-      product_iq     <= 26'(restored_i * restored_estimate.q);
-      product_burst  <= restored_burst;
-      product_symbol <= restored_symbol;
+      product_valid       <= 1'b0;
+      product_ii          <= '0;
+      product_qq          <= '0;
+      product_qi          <= '0;
+      product_iq          <= '0;
+      product_burst       <= '0;
+      product_symbol      <= '0;
+      product_lane        <= '0;
+      product_estimate    <= '0;
+      product_completed_i <= '0;
+      product_completed_q <= '0;
+    end else begin
+      product_valid       <= restored_valid;
+      product_ii          <= 26'(restored_i * restored_estimate.i);
+      product_qq          <= 26'(restored_q * restored_estimate.q);
+      product_qi          <= 26'(restored_q * restored_estimate.i);
+      product_iq          <= 26'(restored_i * restored_estimate.q);
+      product_burst       <= restored_burst;
+      product_symbol      <= restored_symbol;
+      product_lane        <= restored_lane;
+      product_estimate    <= restored_estimate;
+      product_completed_i <= restored_i;
+      product_completed_q <= restored_q;
     end
   end
 
@@ -168,24 +205,68 @@
   logic               derotated_valid;
   logic        [5:0]  derotated_burst;
   logic        [4:0]  derotated_symbol;
+  lane_index_t        derotated_lane;
+  estimate_t          derotated_estimate;
+  logic signed [20:0] derotated_completed_i;
+  logic signed [20:0] derotated_completed_q;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      derotated_valid  <= 1'b0;
-      derotated_i      <= '0;
-      derotated_q      <= '0;
-      derotated_burst  <= '0;
-      derotated_symbol <= '0;
-    end else begin
-      derotated_valid  <= product_valid;
-      derotated_i      <= product_ii + product_qq;
-      derotated_q      <= product_qi - product_iq;
-      derotated_burst  <= product_burst;
-      derotated_symbol <= product_symbol;
+      derotated_valid       <= 1'b0;
+      derotated_i           <= '0;
+      derotated_q           <= '0;
+      derotated_burst       <= '0;
+      derotated_symbol      <= '0;
+      derotated_lane        <= '0;
+      derotated_estimate    <= '0;
+      derotated_completed_i <= '0;
+      derotated_completed_q <= '0;
+    end else begin
+      derotated_valid       <= product_valid;
+      derotated_i           <= product_ii + product_qq;
+      derotated_q           <= product_qi - product_iq;
+      derotated_burst       <= product_burst;
+      derotated_symbol      <= product_symbol;
+      derotated_lane        <= product_lane;
+      derotated_estimate    <= product_estimate;
+      derotated_completed_i <= product_completed_i;
+      derotated_completed_q <= product_completed_q;
     end
   end
 
   // ==========================================================================
+  // Re-estimation
+  // ==========================================================================
+
+  logic estimate_active;
+
+  estimate_writeback #(
+    .LANES (LANES)
+  ) u_estimate_writeback (
+    .clk            (clk),
+    .rst_n          (rst_n),
+    .valid          (derotated_valid),
+    .lane           (derotated_lane),
+    .burst          (derotated_burst),
+    .symbol         (derotated_symbol),
+    .estimate       (derotated_estimate),
+    .completed_i    (derotated_completed_i),
+    .completed_q    (derotated_completed_q),
+    .negative_i     (derotated_i[25]),
+    .negative_q     (derotated_q[25]),
+    .enable         (write_back),
+    .weight         (blend_weight),
+    .upper_word     (~bank),
+    .list_slot      (list_slot),
+    .active         (estimate_active),
+    .write_valid    (estimate_valid),
+    .write_address  (estimate_address),
+    .write_slot     (estimate_slot),
+    .write_estimate (estimate),
+    .write_grant    (estimate_grant)
+  );
+
+  // ==========================================================================
   // Scaling and clipping
   // ==========================================================================
 
@@ -245,6 +326,7 @@
     end
   end
 
-  assign active = captured_valid || replica_valid || restored_valid || product_valid || derotated_valid || write_valid;
+  assign active = captured_valid || replica_valid || restored_valid || product_valid || derotated_valid || write_valid
+                || estimate_active;
 
 endmodule
