Result bit 41 (saturated), Serow-RUE interface, sections 5.1 and 5.2.

The testbench of eco/bench.patch fails on the RTL of release 1.2, which ties the bit
to zero: the run saturated_bit,same_word stops at frame 51 word 4 with sat 0 where the
model expects sat 1. With this patch every run passes.

diff --git a/rtl/egress.sv b/rtl/egress.sv
index 890e56e..bee0f99 100644
--- a/rtl/egress.sv
+++ b/rtl/egress.sv
@@ -15,6 +15,10 @@ module egress
   input  logic                        push_valid,
   input  logic [RANGE_W+FIR_W+1:0]    push_data,
 
+  // Saturated counts seen by the frame scan, by macropixel
+  input  logic                        scan_start,
+  input  logic [MACROPIXELS-1:0]      saturated,
+
   // East port
   output logic                        res_valid,
   output logic [63:0]                 res_data,
@@ -90,10 +94,42 @@ module egress
     entry_frame <= frame_number;
   end
 
+  // ==========================================================================
+  // Saturation flags
+  // ==========================================================================
+  // The flags are cleared when a scan starts, which waits for an empty FIFO.
+  // The output register can still hold the last word of the previous frame
+  // then, so the bit is registered with the word when it is taken.
+  logic [MACROPIXELS-1:0] saturated_flag;
+  logic [1:0]             take_macropixel;
+  logic                   take_empty;
+  logic                   out_saturated;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      saturated_flag <= '0;
+    end else if (scan_start) begin
+      saturated_flag <= '0;
+    end else begin
+      saturated_flag <= saturated_flag | saturated;
+    end
+  end
+
+  assign take_macropixel = 2'(read_pointer[POINTER_W-1:0] / POINTER_W'(RETURNS));
+  assign take_empty      = entry[read_pointer[POINTER_W-1:0]][FIELDS_W-1];
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      out_saturated <= 1'b0;
+    end else if (take) begin
+      out_saturated <= saturated_flag[take_macropixel] && !take_empty;
+    end
+  end
+
   // ==========================================================================
   // Output register
   // ==========================================================================
-  // The reserved bits 41:39 are tied to zero rather than registered.
+  // The reserved bits 40:39 are tied to zero rather than registered.
   logic [FRAME_W-1:0]   out_frame;
   logic [POINTER_W-1:0] out_word;
   logic [FIELDS_W-1:0]  out_fields;
@@ -123,7 +159,7 @@ module egress
     out_fields <= entry[read_pointer[POINTER_W-1:0]];
   end
 
-  assign res_data = {out_frame, out_word, out_fields[FIELDS_W-1 -: 3], 3'b000, out_fields[FIELDS_W-4:0]};
+  assign res_data = {out_frame, out_word, out_fields[FIELDS_W-1 -: 3], out_saturated, 2'b00, out_fields[FIELDS_W-4:0]};
 
   // ==========================================================================
   // Frame counter
diff --git a/rtl/filter_lane.sv b/rtl/filter_lane.sv
index b175379..8fc4de9 100644
--- a/rtl/filter_lane.sv
+++ b/rtl/filter_lane.sv
@@ -22,7 +22,8 @@ module filter_lane
   output logic signed [FIR_W-1:0]          fir_y,
   output logic [BIN_W-1:0]                 fir_bin,
   output logic [3:0]                       fir_hist,
-  output logic                             fir_last
+  output logic                             fir_last,
+  output logic [MACROPIXELS-1:0]           saturated
 );
 
   localparam int WRAP_BINS = TAPS - 1;
@@ -184,6 +185,21 @@ module filter_lane
     end
   end
 
+  // ==========================================================================
+  // Saturated counts
+  // ==========================================================================
+  // Only the head of the delay line is tested, because while tap_live is set it
+  // holds bins 0 to N-1 of its own histogram and never a read-ahead bin.
+  logic bin_saturated;
+
+  assign bin_saturated = tap_live && &taps[0];
+
+  always_comb begin
+    for (int macropixel = 0; macropixel < MACROPIXELS; macropixel++) begin
+      saturated[macropixel] = bin_saturated && tap_hist / 4'(PERIODS) == 4'(macropixel);
+    end
+  end
+
   // ==========================================================================
   // Products, summed in pairs
   // ==========================================================================
diff --git a/rtl/scan_seq.sv b/rtl/scan_seq.sv
index 9177893..f26b763 100644
--- a/rtl/scan_seq.sv
+++ b/rtl/scan_seq.sv
@@ -23,7 +23,8 @@ module scan_seq
   output logic [LANES-1:0]                 lane_first,
   output logic [LANES-1:0][1:0]            lane_part,
   output logic [LANES-1:0][3:0]            lane_bank,
-  output logic                             scan_busy
+  output logic                             scan_busy,
+  output logic                             scan_start
 );
 
   // ==========================================================================
@@ -90,6 +91,7 @@ module scan_seq
   assign scanning      = start || state == SCAN;
   assign last_position = position == LAST_POSITION;
   assign scan_busy     = state != IDLE;
+  assign scan_start    = start;
 
   always_ff @(posedge gated_clk or negedge rst_n) begin
     if (!rst_n) begin
diff --git a/rtl/serow_rue.sv b/rtl/serow_rue.sv
index cd93f65..07e1c4d 100644
--- a/rtl/serow_rue.sv
+++ b/rtl/serow_rue.sv
@@ -269,6 +269,7 @@ module serow_rue
   logic [LANES-1:0]       word_first;
   logic [LANES-1:0][1:0]  word_part;
   logic [LANES-1:0][3:0]  word_bank;
+  logic                   scan_start;
 
   scan_seq #(
     .LANES (LANES)
@@ -288,7 +289,8 @@ module serow_rue
     .lane_first (lane_first),
     .lane_part  (lane_part),
     .lane_bank  (lane_bank),
-    .scan_busy  (scan_busy)
+    .scan_busy  (scan_busy),
+    .scan_start (scan_start)
   );
 
   read_mux #(
@@ -330,6 +332,7 @@ module serow_rue
   logic [LANES-1:0]                                  match_wrap;
   logic [LANES-1:0][PEAKS*HYPOTHESES-1:0]            match_mask;
   logic [LANES-1:0]                                  store_ready;
+  logic [LANES-1:0][MACROPIXELS-1:0]                 lane_saturated;
 
   for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
     logic                   fir_valid;
@@ -355,7 +358,8 @@ module serow_rue
       .fir_y      (fir_y),
       .fir_bin    (fir_bin),
       .fir_hist   (fir_hist),
-      .fir_last   (fir_last)
+      .fir_last   (fir_last),
+      .saturated  (lane_saturated[lane])
     );
 
     peak_picker u_peak_picker (
@@ -424,6 +428,16 @@ module serow_rue
     .push_data       (push_data)
   );
 
+  // Saturated counts of all lanes
+  logic [MACROPIXELS-1:0] saturated;
+
+  always_comb begin
+    saturated = '0;
+    for (int lane = 0; lane < LANES; lane++) begin
+      saturated = saturated | lane_saturated[lane];
+    end
+  end
+
   egress u_egress (
     .clk          (core_clock),
     .rst_n        (core_reset_n),
@@ -431,6 +445,8 @@ module serow_rue
     .frame_number (frame_number),
     .push_valid   (push_valid),
     .push_data    (push_data),
+    .scan_start   (scan_start),
+    .saturated    (saturated),
     .res_valid    (res_valid),
     .res_data     (res_data),
     .res_ready    (res_ready),
