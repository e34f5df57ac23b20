Release 1.3's change (result bit 41, saturated) on the RTL of the bin count parameter, for the spare trial

--- a/rtl/egress.sv
+++ b/rtl/egress.sv
@@ -18,6 +18,10 @@
   input  logic                        push_valid,
   input  logic [RANGE_W+FIR_W+1:0]    push_data,
 
+  // Saturated counts seen by the frame scan, by macropixel
+  input  logic                        scan_start,
+  input  logic [MACROPIXELS-1:0]      saturated,
+
   // East port
   output logic                        res_valid,
   output logic [63:0]                 res_data,
@@ -97,6 +101,38 @@
   end
 
   // ==========================================================================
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
+  // ==========================================================================
   // Output register
   // ==========================================================================
   // The reserved bits above the range are tied to zero rather than registered.
@@ -129,7 +165,7 @@
     out_fields <= entry[read_pointer[POINTER_W-1:0]];
   end
 
-  assign res_data = {out_frame, out_word, out_fields[FIELDS_W-1 -: 3], 1'b0, RESERVED_W'(0), out_fields[FIELDS_W-4:0]};
+  assign res_data = {out_frame, out_word, out_fields[FIELDS_W-1 -: 3], out_saturated, RESERVED_W'(0), out_fields[FIELDS_W-4:0]};
 
   // ==========================================================================
   // Frame counter
--- a/rtl/filter_lane.sv
+++ b/rtl/filter_lane.sv
@@ -26,7 +26,8 @@
   output logic signed [FIR_W-1:0]          fir_y,
   output logic [BIN_W-1:0]                 fir_bin,
   output logic [3:0]                       fir_hist,
-  output logic                             fir_last
+  output logic                             fir_last,
+  output logic [MACROPIXELS-1:0]           saturated
 );
 
   localparam int WRAP_BINS = TAPS - 1;
@@ -188,6 +189,21 @@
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
--- a/rtl/scan_seq.sv
+++ b/rtl/scan_seq.sv
@@ -26,7 +26,8 @@
   output logic [LANES-1:0]                 lane_first,
   output logic [LANES-1:0][1:0]            lane_part,
   output logic [LANES-1:0][3:0]            lane_bank,
-  output logic                             scan_busy
+  output logic                             scan_busy,
+  output logic                             scan_start
 );
 
   // ==========================================================================
@@ -97,6 +98,7 @@
   assign scanning      = start || state == SCAN;
   assign last_position = position == LAST_POSITION;
   assign scan_busy     = state != IDLE;
+  assign scan_start    = start;
 
   always_ff @(posedge gated_clk or negedge rst_n) begin
     if (!rst_n) begin
--- a/rtl/serow_rue.sv
+++ b/rtl/serow_rue.sv
@@ -313,6 +313,7 @@
   logic [LANES-1:0]       word_first;
   logic [LANES-1:0][1:0]  word_part;
   logic [LANES-1:0][3:0]  word_bank;
+  logic                   scan_start;
 
   scan_seq #(
     .LANES (LANES),
@@ -333,7 +334,8 @@
     .lane_first (lane_first),
     .lane_part  (lane_part),
     .lane_bank  (lane_bank),
-    .scan_busy  (scan_busy)
+    .scan_busy  (scan_busy),
+    .scan_start (scan_start)
   );
 
   read_mux #(
@@ -375,6 +377,7 @@
   logic [LANES-1:0]                                  match_wrap;
   logic [LANES-1:0][PEAKS*HYPOTHESES-1:0]            match_mask;
   logic [LANES-1:0]                                  store_ready;
+  logic [LANES-1:0][MACROPIXELS-1:0]                 lane_saturated;
 
   for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
     logic                   fir_valid;
@@ -402,7 +405,8 @@
       .fir_y      (fir_y),
       .fir_bin    (fir_bin),
       .fir_hist   (fir_hist),
-      .fir_last   (fir_last)
+      .fir_last   (fir_last),
+      .saturated  (lane_saturated[lane])
     );
 
     peak_picker #(
@@ -474,6 +478,16 @@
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
   egress #(
     .BINS (BINS)
   ) u_egress (
@@ -483,6 +497,8 @@
     .frame_number (frame_number),
     .push_valid   (push_valid),
     .push_data    (push_data),
+    .scan_start   (scan_start),
+    .saturated    (saturated),
     .res_valid    (res_valid),
     .res_data     (res_data),
     .res_ready    (res_ready),
