// ============================================================================
// peak_picker.sv
// Circular peak search and top-four list of one lane
// ============================================================================

module peak_picker
  import serow_pkg::*;
#(
  parameter  int BINS    = 1024,
  localparam int BIN_W   = $clog2(BINS),
  localparam int NBINS_W = BIN_W + 1
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,
  input  logic [3:0]                             delay,
  input  logic [PERIODS-1:0][NBINS_W-1:0]        nbins,
  input  logic [PERIODS-1:0][THRESH_W-1:0]       thresh,
  input  logic [7:0]                             tol,

  // Filter output
  input  logic                                   fir_valid,
  input  logic signed [FIR_W-1:0]                fir_y,
  input  logic [BIN_W-1:0]                       fir_bin,
  input  logic [3:0]                             fir_hist,
  input  logic                                   fir_last,

  // Top-four list in slots with their ranks, final while list_done is high
  output logic                                   list_done,
  output logic [1:0]                             list_macropixel,
  output logic [1:0]                             list_period,
  output logic [PEAKS-1:0]                       peak_valid,
  output logic [PEAKS-1:0]                       peak_stale,
  output logic [PEAKS-1:0][1:0]                  peak_rank,
  output logic [PEAKS-1:0][FIR_W-2:0]            peak_amplitude,
  output logic [PEAKS-1:0][BIN_W-1:0]            peak_position,
  output logic [PEAKS-1:0][PEAKS*HYPOTHESES-1:0] peak_mask,

  // Residue matcher in the pairing unit
  output logic                                   match_request,
  output logic [BIN_W-1:0]                       match_lower,
  output logic [BIN_W-1:0]                       match_upper,
  output logic                                   match_wrap,
  input  logic [PEAKS*HYPOTHESES-1:0]            match_mask,
  input  logic                                   store_ready
);

  localparam int AMPLITUDE_W = FIR_W - 1;
  localparam int MASK_W      = PEAKS * HYPOTHESES;
  localparam int SUM_W       = BIN_W + 2;

  typedef struct packed {
    logic [BIN_W-1:0] lower;
    logic [BIN_W-1:0] upper;
    logic             wrap;
  } window_t;

  // Tolerance window of a position, modulo the bin count. Both sides and
  // their wrapped forms are formed side by side to keep one carry chain deep.
  function automatic window_t window_of(input logic [BIN_W-1:0]   position,
                                        input logic [NBINS_W-1:0] size,
                                        input logic [7:0]         tolerance);
    logic [SUM_W-1:0] below;
    logic [BIN_W-1:0] below_wrapped;
    logic [BIN_W-1:0] above;
    logic [SUM_W-1:0] above_wrapped;
    below         = SUM_W'(position) - SUM_W'(tolerance);
    below_wrapped = BIN_W'(SUM_W'(position) - SUM_W'(tolerance) + SUM_W'(size));
    above         = BIN_W'(SUM_W'(position) + SUM_W'(tolerance));
    above_wrapped = SUM_W'(position) + SUM_W'(tolerance) - SUM_W'(size);
    window_of.lower = below[SUM_W-1] ? below_wrapped : BIN_W'(below);
    window_of.upper = above_wrapped[SUM_W-1] ? above : BIN_W'(above_wrapped);
    window_of.wrap  = below[SUM_W-1] | ~above_wrapped[SUM_W-1];
  endfunction

  function automatic logic [1:0] period_of(input logic [3:0] hist);
    case (hist)
      4'd0, 4'd3, 4'd6, 4'd9:  period_of = 2'd0;
      4'd1, 4'd4, 4'd7, 4'd10: period_of = 2'd1;
      default:                 period_of = 2'd2;
    endcase
  endfunction

  function automatic logic [1:0] macropixel_of(input logic [3:0] hist);
    if (hist < 4'd3) begin
      macropixel_of = 2'd0;
    end else if (hist < 4'd6) begin
      macropixel_of = 2'd1;
    end else if (hist < 4'd9) begin
      macropixel_of = 2'd2;
    end else begin
      macropixel_of = 2'd3;
    end
  endfunction

  // ==========================================================================
  // Clock gate
  // ==========================================================================
  logic             gated_clk;
  logic [BIN_W-1:0] elapsed;
  logic             last_seen;
  logic [1:0]       closing;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (fir_valid || elapsed != '0 || last_seen || closing != '0 || list_done),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ==========================================================================
  // Sample stage
  // ==========================================================================
  // Bin n is decided in the cycle that brings y[n+1]. Its rise over y[n-1] and
  // its threshold test were registered with it one cycle before.
  logic [1:0]              stream_period;
  logic [NBINS_W-1:0]      stream_bins;
  logic signed [FIR_W-1:0] stream_thresh;
  logic [SUM_W-1:0]        offset_bin;
  logic [BIN_W-1:0]        wrapped_bin;
  logic [BIN_W-1:0]        stream_position;
  logic                    rising;
  logic                    over_threshold;
  logic                    wraps_over;
  logic                    decide;

  logic signed [FIR_W-1:0] sample_y;
  logic                    sample_rising;
  logic                    sample_above;
  logic [BIN_W-1:0]        sample_position;
  logic [NBINS_W-1:0]      sample_bins;
  logic signed [FIR_W-1:0] first_y;
  logic [BIN_W-1:0]        first_position;
  logic                    first_peak;

  assign stream_period   = period_of(fir_hist);
  assign stream_bins     = nbins[stream_period];
  assign stream_thresh   = {1'b0, thresh[stream_period]};
  assign offset_bin      = SUM_W'(fir_bin) - SUM_W'(delay);
  assign wrapped_bin     = BIN_W'(SUM_W'(fir_bin) - SUM_W'(delay) + SUM_W'(stream_bins));
  assign stream_position = offset_bin[SUM_W-1] ? wrapped_bin : BIN_W'(offset_bin);
  assign rising          = fir_y > sample_y;
  assign over_threshold  = fir_y > stream_thresh;
  assign wraps_over      = fir_y >= first_y;
  assign decide          = fir_valid && fir_bin > BIN_W'(1) && sample_rising && sample_above && !rising;

  always_ff @(posedge gated_clk) begin
    sample_y        <= fir_y;
    sample_rising   <= rising;
    sample_above    <= over_threshold;
    sample_position <= stream_position;
    sample_bins     <= stream_bins;

    if (fir_valid && fir_bin == BIN_W'(1)) begin
      first_peak <= sample_above && !rising;
    end
  end

  // Bin 0 of each histogram
  logic first_clk;

  clock_gate u_first_gate (
    .clk         (clk),
    .enable      (fir_valid && fir_bin == '0),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_y        <= fir_y;
    first_position <= stream_position;
  end

  // ==========================================================================
  // Histogram end
  // ==========================================================================
  // With y[N-1] on the input, bin N-1 is tested against the stored y[0] and
  // bin 0 against y[N-1]. At most one of the two is a peak, and it becomes
  // the candidate in the cycle after bin N-2.
  logic tail_peak;
  logic tail_first;

  always_ff @(posedge gated_clk) begin
    tail_peak  <= (rising && over_threshold && wraps_over) || (first_peak && !wraps_over);
    tail_first <= first_peak && !wraps_over;
  end

  // The list closes BINS cycles after bin 0 for every bin count, when bin
  // BINS - 1 would have passed. Its results then never overtake the scan of the
  // bank, so no event taken after the frame's last result can meet the scan.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      elapsed   <= '0;
      last_seen <= 1'b0;
      closing   <= '0;
      list_done <= 1'b0;
    end else begin
      if (fir_valid && fir_bin == '0) begin
        elapsed <= BIN_W'(1);
      end else if (elapsed != '0) begin
        elapsed <= elapsed + BIN_W'(1);
      end
      last_seen <= fir_valid && fir_last;
      closing   <= {closing[0], elapsed == '1};
      list_done <= closing[1];
    end
  end

  // ==========================================================================
  // Candidate stage
  // ==========================================================================
  logic                   candidate_valid;
  logic                   candidate_first;
  logic [AMPLITUDE_W-1:0] candidate_amplitude;
  logic [BIN_W-1:0]       candidate_position;
  window_t                candidate_window;
  logic [BIN_W-1:0]       next_position;

  logic                   candidate_next;
  logic                   candidate_clk;

  assign next_position  = last_seen && tail_first ? first_position : sample_position;
  assign candidate_next = last_seen ? tail_peak : decide;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= candidate_next;
    end
  end

  // The candidate's fields are read only while candidate_valid is high.
  clock_gate u_candidate_gate (
    .clk         (clk),
    .enable      (candidate_next),
    .test_enable (scan_en),
    .gated_clk   (candidate_clk)
  );

  always_ff @(posedge candidate_clk) begin
    candidate_first     <= last_seen && tail_first;
    candidate_amplitude <= last_seen && tail_first ? first_y[AMPLITUDE_W-1:0] : sample_y[AMPLITUDE_W-1:0];
    candidate_position  <= next_position;
    candidate_window    <= window_of(next_position, sample_bins, tol);
  end

  // ==========================================================================
  // Histogram of the list
  // ==========================================================================
  // The first candidate of a histogram is bin 1, decided with bin 2 on the
  // input, which is also the cycle in which the previous list is handed over.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      list_macropixel <= '0;
      list_period     <= '0;
    end else if (fir_valid && fir_bin == BIN_W'(2)) begin
      list_macropixel <= macropixel_of(fir_hist);
      list_period     <= period_of(fir_hist);
    end
  end

  // ==========================================================================
  // Top-four list
  // ==========================================================================
  // An entry keeps its slot, and its rank in the list is held beside it. A
  // candidate takes the first free slot, or the slot of rank 3 when it
  // outranks that entry. Candidates arrive in bin order, so a later bin ranks
  // behind an equal value, while bin 0 comes last and ranks ahead of it.
  logic [PEAKS-1:0]       beats;
  logic [PEAKS-1:0]       lowest;
  logic [PEAKS-1:0]       free;
  logic [PEAKS-1:0]       target;
  logic                   full;
  logic                   insert;
  logic [1:0]             new_rank;
  logic [PEAKS-1:0]       written;

  for (genvar slot = 0; slot < PEAKS; slot++) begin : g_rank
    assign beats[slot]  = {candidate_amplitude, candidate_first} > {peak_amplitude[slot], 1'b0};
    assign lowest[slot] = peak_rank[slot] == 2'(PEAKS - 1);
  end

  assign full = &peak_valid;

  always_comb begin
    free = '0;
    for (int slot = PEAKS - 1; slot >= 0; slot--) begin
      if (!peak_valid[slot]) begin
        free       = '0;
        free[slot] = 1'b1;
      end
    end
    new_rank = '0;
    for (int slot = 0; slot < PEAKS; slot++) begin
      new_rank = new_rank + 2'(peak_valid[slot] && !beats[slot]);
    end
  end

  assign target  = full ? lowest & peak_valid : free;
  assign insert  = candidate_valid && (!full || |(lowest & beats));
  assign written = insert ? target : '0;

  // ==========================================================================
  // Matcher requests
  // ==========================================================================
  // A peak found before the residues of its macropixel are stored is kept as
  // stale and retested in a later cycle in which no candidate needs the
  // matcher. The slot is chosen a cycle ahead, and the retest is dropped if a
  // candidate takes that slot in between.
  logic                   matching;
  logic                   fresh;
  logic [PEAKS-1:0]       pending;
  logic [PEAKS-1:0]       pending_first;
  logic [BIN_W-1:0]       pending_position;
  logic                   retest_valid;
  logic [PEAKS-1:0]       retest_slot;
  window_t                retest_window;
  logic                   retest;
  logic [PEAKS-1:0]       retested;

  assign matching = list_period != 2'd0;
  assign fresh    = matching && store_ready;
  assign pending  = peak_valid & peak_stale;
  assign retest   = retest_valid && !candidate_valid && fresh && !list_done;
  assign retested = retest ? retest_slot : '0;

  always_comb begin
    pending_first    = '0;
    pending_position = peak_position[0];
    for (int slot = PEAKS - 1; slot >= 0; slot--) begin
      if (pending[slot]) begin
        pending_first       = '0;
        pending_first[slot] = 1'b1;
        pending_position    = peak_position[slot];
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      retest_valid <= 1'b0;
    end else begin
      retest_valid <= |pending && !list_done && (pending_first & written) == '0;
    end
  end

  // The retest slot and window are read only while retest_valid is high, and
  // load only while an entry is pending.
  logic retest_clk;

  clock_gate u_retest_gate (
    .clk         (clk),
    .enable      (|pending),
    .test_enable (scan_en),
    .gated_clk   (retest_clk)
  );

  always_ff @(posedge retest_clk) begin
    retest_slot   <= pending_first;
    retest_window <= window_of(pending_position, nbins[list_period], tol);
  end

  assign match_request = (candidate_valid && fresh) || retest;
  assign match_lower   = candidate_valid ? candidate_window.lower : retest_window.lower;
  assign match_upper   = candidate_valid ? candidate_window.upper : retest_window.upper;
  assign match_wrap    = candidate_valid ? candidate_window.wrap : retest_window.wrap;

  // ==========================================================================
  // List state
  // ==========================================================================
  // The mask of a stale entry is left as it comes and ignored until the entry
  // is retested.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_valid <= '0;
      peak_stale <= '0;
      peak_rank  <= '0;
    end else if (list_done) begin
      peak_valid <= '0;
      peak_stale <= '0;
    end else begin
      for (int slot = 0; slot < PEAKS; slot++) begin
        if (written[slot]) begin
          peak_valid[slot] <= 1'b1;
          peak_stale[slot] <= matching && !store_ready;
          peak_rank[slot]  <= new_rank;
        end else if (insert && beats[slot]) begin
          peak_rank[slot] <= peak_rank[slot] + 2'd1;
        end else if (retested[slot]) begin
          peak_stale[slot] <= 1'b0;
        end
      end
    end
  end

  // A retest writes only the mask, so the mask has a clock gate of its own.
  for (genvar slot = 0; slot < PEAKS; slot++) begin : g_slot
    logic                   entry_clk;
    logic                   mask_clk;
    logic [AMPLITUDE_W-1:0] amplitude;
    logic [BIN_W-1:0]       position;
    logic [MASK_W-1:0]      mask;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (written[slot]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    clock_gate u_mask_gate (
      .clk         (clk),
      .enable      (written[slot] || retested[slot]),
      .test_enable (scan_en),
      .gated_clk   (mask_clk)
    );

    always_ff @(posedge entry_clk) begin
      amplitude <= candidate_amplitude;
      position  <= candidate_position;
    end

    always_ff @(posedge mask_clk) begin
      mask <= match_mask;
    end

    assign peak_amplitude[slot] = amplitude;
    assign peak_position[slot]  = position;
    assign peak_mask[slot]      = mask;
  end

  // ==========================================================================
  // Rules
  // ==========================================================================
  // Histograms of one lane start at least BINS cycles apart.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else if (rst_n) begin
      slot_overlap: assert (!(fir_valid && fir_bin == '0 && elapsed != '0));
    end
  end

endmodule
