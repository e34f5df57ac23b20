// ============================================================================
// pairing.sv
// Wrap hypotheses, residue matching, scores and result words
// ============================================================================

module pairing
  import serow_pkg::*;
#(
  parameter  int LANES   = 2,
  parameter  int BINS    = 1024,
  localparam int BIN_W   = $clog2(BINS),
  localparam int NBINS_W = BIN_W + 1,
  localparam int RANGE_W = BIN_W + $clog2(HYPOTHESES)
) (
  input  logic                                                 clk,
  input  logic                                                 rst_n,
  input  logic                                                 scan_en,
  input  logic [PERIODS-1:0][NBINS_W-1:0]                      nbins,
  input  logic [7:0]                                           tol,
  input  logic [2:0]                                           hyp,
  input  logic [1:0]                                           min_score,

  // Top-four lists of the peak pickers
  input  logic [LANES-1:0]                                     list_done,
  input  logic [LANES-1:0][1:0]                                list_macropixel,
  input  logic [LANES-1:0][1:0]                                list_period,
  input  logic [LANES-1:0][PEAKS-1:0]                          peak_valid,
  input  logic [LANES-1:0][PEAKS-1:0]                          peak_stale,
  input  logic [LANES-1:0][PEAKS-1:0][1:0]                     peak_rank,
  input  logic [LANES-1:0][PEAKS-1:0][FIR_W-2:0]               peak_amplitude,
  input  logic [LANES-1:0][PEAKS-1:0][BIN_W-1:0]               peak_position,
  input  logic [LANES-1:0][PEAKS-1:0][PEAKS*HYPOTHESES-1:0]    peak_mask,

  // One residue matcher per lane
  input  logic [LANES-1:0]                                     match_request,
  input  logic [LANES-1:0][BIN_W-1:0]                          match_lower,
  input  logic [LANES-1:0][BIN_W-1:0]                          match_upper,
  input  logic [LANES-1:0]                                     match_wrap,
  output logic [LANES-1:0][PEAKS*HYPOTHESES-1:0]               match_mask,
  output logic [LANES-1:0]                                     store_ready,

  // Result fields to egress: empty, confidence, range, amplitude
  output logic                                                 push_valid,
  output logic [RANGE_W+FIR_W+1:0]                             push_data
);

  localparam int AMPLITUDE_W = FIR_W - 1;
  localparam int MASK_W      = PEAKS * HYPOTHESES;
  localparam int SUM_W       = BIN_W + 2;
  localparam int FIELDS_W    = RANGE_W + FIR_W + 2;

  // A position or N0 reaches BINS / MIN_BINS times the least Np, so its
  // residue takes up to MULTIPLES subtractions.
  localparam int MULTIPLES = BINS / MIN_BINS - 1;
  localparam int FOLD_W    = NBINS_W + 2;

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

  // Residue of a sum modulo a bin count, for sums below twice the count
  function automatic logic [BIN_W-1:0] reduce(input logic [NBINS_W-1:0] value,
                                              input logic [BIN_W-1:0]   addend,
                                              input logic [NBINS_W-1:0] size);
    logic [BIN_W-1:0] sum;
    logic [SUM_W-1:0] less;
    sum    = BIN_W'(SUM_W'(value) + SUM_W'(addend));
    less   = SUM_W'(value) + SUM_W'(addend) - SUM_W'(size);
    reduce = less[SUM_W-1] ? sum : BIN_W'(less);
  endfunction

  // Residue of a value up to MULTIPLES + 1 times a bin count. The multiples
  // are subtracted side by side, and the largest that leaves no borrow wins.
  function automatic logic [BIN_W-1:0] fold(input logic [NBINS_W-1:0] value,
                                            input logic [NBINS_W-1:0] size);
    fold = BIN_W'(value);
    for (int multiple = 1; multiple <= MULTIPLES; multiple++) begin
      logic [FOLD_W-1:0] less;
      less = FOLD_W'(value) - FOLD_W'(multiple) * FOLD_W'(size);
      if (!less[FOLD_W-1]) begin
        fold = BIN_W'(less);
      end
    end
  endfunction

  // Window test of the 32 stored residues of one period
  function automatic logic [MASK_W-1:0] match_of(input window_t                         window,
                                                 input logic [MASK_W-1:0][BIN_W-1:0] residues);
    for (int k = 0; k < MASK_W; k++) begin
      logic from_lower;
      logic to_upper;
      from_lower  = residues[k] >= window.lower;
      to_upper    = residues[k] <= window.upper;
      match_of[k] = window.wrap ? from_lower | to_upper : from_lower & to_upper;
    end
  endfunction

  // Lane of the period-0 histogram of a macropixel
  function automatic logic lane_of(input logic [1:0] macropixel);
    lane_of = 1'(macropixel % 2'(LANES));
  endfunction

  // ==========================================================================
  // Clock gate
  // ==========================================================================
  logic gated_clk;
  logic busy;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ==========================================================================
  // Period-0 peaks
  // ==========================================================================
  // The macropixels are resolved in order. With two lanes the period-0 list
  // of the next macropixel can close before the current one is resolved, so
  // each lane keeps the period-0 lists that it closes.
  logic [1:0]                                    current;
  logic                                          current_lane;
  logic [LANES-1:0]                              base_done;
  logic [LANES-1:0]                              base_ready;
  logic [LANES-1:0][1:0]                         base_macropixel;
  logic [LANES-1:0][PEAKS-1:0]                   base_valid;
  logic [LANES-1:0][PEAKS-1:0][1:0]              base_rank;
  logic [LANES-1:0][PEAKS-1:0][AMPLITUDE_W-1:0]  base_amplitude;
  logic [LANES-1:0][PEAKS-1:0][BIN_W-1:0]        base_position;
  logic                                          resolve;

  assign current_lane = lane_of(current);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_base
    logic base_clk;

    assign base_done[lane] = list_done[lane] && list_period[lane] == 2'd0;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (base_done[lane]),
      .test_enable (scan_en),
      .gated_clk   (base_clk)
    );

    logic [PEAKS-1:0]                  kept_valid;
    logic [PEAKS-1:0][1:0]             kept_rank;
    logic [PEAKS-1:0][AMPLITUDE_W-1:0] kept_amplitude;
    logic [PEAKS-1:0][BIN_W-1:0]       kept_position;

    always_ff @(posedge base_clk) begin
      kept_valid     <= peak_valid[lane];
      kept_rank      <= peak_rank[lane];
      kept_amplitude <= peak_amplitude[lane];
      kept_position  <= peak_position[lane];
    end

    assign base_valid[lane]     = kept_valid;
    assign base_rank[lane]      = kept_rank;
    assign base_amplitude[lane] = kept_amplitude;
    assign base_position[lane]  = kept_position;

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        base_ready[lane]      <= 1'b0;
        base_macropixel[lane] <= '0;
      end else if (base_done[lane]) begin
        base_ready[lane]      <= 1'b1;
        base_macropixel[lane] <= list_macropixel[lane];
      end else if (resolve && current_lane == 1'(lane)) begin
        base_ready[lane] <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Held lists of periods 1 and 2
  // ==========================================================================
  // A closed list keeps only the union of its masks. Entries still stale when
  // their list closes are kept by position and retested through the matcher
  // of the lane that closed the list, in cycles in which that lane does not
  // use it.
  logic [1:0]                        vector_done;
  logic [1:0][MASK_W-1:0]            vector;
  logic [1:0][PEAKS-1:0]             held_stale;
  logic [1:0][PEAKS-1:0][BIN_W-1:0]  held_position;
  logic [1:0]                        held_owner;
  logic [1:0]                        closed;
  logic [1:0][MASK_W-1:0]            closed_vector;
  logic [1:0][PEAKS-1:0]             closed_stale;
  logic [1:0][PEAKS-1:0][BIN_W-1:0]  closed_position;
  logic [1:0]                        closed_owner;

  always_comb begin
    closed          = '0;
    closed_vector   = '0;
    closed_stale    = '0;
    closed_position = '0;
    closed_owner    = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (list_done[lane] && list_period[lane] != 2'd0) begin
        closed[list_period[lane] == 2'd2]          = 1'b1;
        closed_stale[list_period[lane] == 2'd2]    = peak_valid[lane] & peak_stale[lane];
        closed_position[list_period[lane] == 2'd2] = peak_position[lane];
        closed_owner[list_period[lane] == 2'd2]    = 1'(lane);
        for (int entry = 0; entry < PEAKS; entry++) begin
          if (peak_valid[lane][entry] && !peak_stale[lane][entry]) begin
            closed_vector[list_period[lane] == 2'd2] |= peak_mask[lane][entry];
          end
        end
      end
    end
  end

  logic       pending_half;
  logic [1:0] pending_entry;
  logic       held_request;
  logic       held_half;
  logic [1:0] held_entry;
  window_t    held_window;
  logic       held_lane;
  logic       held_go;

  always_comb begin
    pending_half  = 1'b0;
    pending_entry = '0;
    for (int half = 1; half >= 0; half--) begin
      for (int entry = PEAKS - 1; entry >= 0; entry--) begin
        if (held_stale[half][entry]) begin
          pending_half  = 1'(half);
          pending_entry = 2'(entry);
        end
      end
    end
  end

  assign held_lane = held_owner[held_half];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_request <= 1'b0;
    end else begin
      held_request <= |held_stale;
    end
  end

  always_ff @(posedge gated_clk) begin
    held_half   <= pending_half;
    held_entry  <= pending_entry;
    held_window <= window_of(held_position[pending_half][pending_entry], nbins[32'(pending_half) + 1], tol);
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      vector_done <= '0;
      held_stale  <= '0;
    end else begin
      for (int half = 0; half < 2; half++) begin
        if (closed[half]) begin
          vector_done[half] <= 1'b1;
          held_stale[half]  <= closed_stale[half];
        end else if (resolve) begin
          vector_done[half] <= 1'b0;
        end
      end
      if (held_go) begin
        held_stale[held_half][held_entry] <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int half = 0; half < 2; half++) begin
      if (closed[half]) begin
        vector[half]        <= closed_vector[half];
        held_position[half] <= closed_position[half];
        held_owner[half]    <= closed_owner[half];
      end else if (held_go && held_half == 1'(half)) begin
        vector[half] <= vector[half] | match_mask[held_lane];
      end
    end
  end

  // ==========================================================================
  // Residue banks and matchers
  // ==========================================================================
  // Each lane has a bank of the 32 residues that its matcher tests. A bank is
  // stepped for a held list of its lane that still has stale entries, or else
  // for the lane's open list of period 1 or 2, once the period-0 list of that
  // macropixel is kept. Hypothesis j of peak i is a_i + j x N0. Its residue
  // is stepped by N0 mod Np, one hypothesis a cycle, and shifted in at place
  // 8i + 7, so place 8i + j holds hypothesis j after eight steps. The start
  // residue a_i mod Np and the step N0 mod Np are folded against Np to
  // MULTIPLES x Np first. The step comes out as Np itself where N0 is
  // MULTIPLES + 1 times Np, and the loop then steps as if by zero. Every
  // stepped sum is below twice Np, so one conditional subtraction reduces it.
  logic [1:0][BIN_W-1:0] step;
  logic [LANES-1:0]      bank_start;
  logic [LANES-1:0]      bank_stepping;
  logic [LANES-1:0]      held_ready;

  always_ff @(posedge gated_clk) begin
    for (int half = 0; half < 2; half++) begin
      step[half] <= fold(nbins[0], nbins[half + 1]);
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_bank
    logic                         holding;
    logic                         target_valid;
    logic [1:0]                   target_macropixel;
    logic                         target_half;
    logic                         stepping;
    logic [2:0]                   step_count;
    logic                         complete;
    logic [1:0]                   bank_macropixel;
    logic                         bank_half;
    logic                         store_clk;
    logic [MASK_W-1:0][BIN_W-1:0] residue;
    logic [PEAKS-1:0][BIN_W-1:0]  next_residue;
    window_t                      window;

    assign holding           = |held_stale && held_owner[pending_half] == 1'(lane);
    assign target_valid      = holding || list_period[lane] != 2'd0;
    assign target_macropixel = holding ? current : list_macropixel[lane];
    assign target_half       = holding ? pending_half : list_period[lane] == 2'd2;
    assign bank_start[lane]  = !stepping && target_valid
                               && base_ready[lane_of(target_macropixel)]
                               && base_macropixel[lane_of(target_macropixel)] == target_macropixel
                               && !(complete && bank_macropixel == target_macropixel && bank_half == target_half);
    assign bank_stepping[lane] = stepping;

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        stepping        <= 1'b0;
        step_count      <= '0;
        complete        <= 1'b0;
        bank_macropixel <= '0;
        bank_half       <= 1'b0;
      end else if (bank_start[lane]) begin
        stepping        <= 1'b1;
        step_count      <= '0;
        complete        <= 1'b0;
        bank_macropixel <= target_macropixel;
        bank_half       <= target_half;
      end else if (stepping) begin
        step_count <= step_count + 3'd1;
        if (step_count == 3'(HYPOTHESES - 1)) begin
          stepping <= 1'b0;
          complete <= 1'b1;
        end
      end
    end

    always_comb begin
      for (int peak = 0; peak < PEAKS; peak++) begin
        if (step_count == '0) begin
          next_residue[peak] = fold(NBINS_W'(base_position[lane_of(bank_macropixel)][peak]),
                                    nbins[32'(bank_half) + 1]);
        end else begin
          next_residue[peak] = reduce(NBINS_W'(residue[HYPOTHESES*peak + HYPOTHESES - 1]), step[bank_half],
                                      nbins[32'(bank_half) + 1]);
        end
      end
    end

    clock_gate u_store_gate (
      .clk         (clk),
      .enable      (stepping),
      .test_enable (scan_en),
      .gated_clk   (store_clk)
    );

    always_ff @(posedge store_clk) begin
      for (int peak = 0; peak < PEAKS; peak++) begin
        residue[HYPOTHESES*peak + HYPOTHESES - 1] <= next_residue[peak];
        for (int hypothesis = 0; hypothesis < HYPOTHESES - 1; hypothesis++) begin
          residue[HYPOTHESES*peak + hypothesis] <= residue[HYPOTHESES*peak + hypothesis + 1];
        end
      end
    end

    assign store_ready[lane] = complete && bank_macropixel == list_macropixel[lane]
                               && bank_half == (list_period[lane] == 2'd2);
    assign held_ready[lane]  = complete && bank_macropixel == current && bank_half == held_half;

    assign window           = match_request[lane] ? {match_lower[lane], match_upper[lane], match_wrap[lane]}
                                                  : held_window;
    assign match_mask[lane] = match_of(window, residue);
  end

  assign held_go = held_request && !match_request[held_lane] && held_ready[held_lane];

  // ==========================================================================
  // Scores
  // ==========================================================================
  // A period-0 peak takes its lowest hypothesis of highest score. Its
  // amplitude never exceeds that of a better-ranked peak, so the returns
  // follow confidence and then rank. Peaks are indexed by their list slot.
  logic [HYPOTHESES-1:0]       allowed;
  logic [PEAKS-1:0][1:0]       confidence;
  logic [PEAKS-1:0][2:0]       choice;
  logic [PEAKS-1:0]            qualified;
  logic [PEAKS-1:0][1:0]       place;
  logic [RETURNS-1:0]          found;
  logic [RETURNS-1:0][1:0]     found_index;

  assign allowed = ~({{(HYPOTHESES - 1){1'b1}}, 1'b0} << hyp);

  always_comb begin
    for (int peak = 0; peak < PEAKS; peak++) begin
      logic [HYPOTHESES-1:0] period_one;
      logic [HYPOTHESES-1:0] period_two;
      logic [HYPOTHESES-1:0] best;
      period_one = vector[0][HYPOTHESES*peak +: HYPOTHESES] & allowed;
      period_two = vector[1][HYPOTHESES*peak +: HYPOTHESES] & allowed;
      if (|(period_one & period_two)) begin
        confidence[peak] = 2'd2;
        best             = period_one & period_two;
      end else if (|(period_one | period_two)) begin
        confidence[peak] = 2'd1;
        best             = period_one | period_two;
      end else begin
        confidence[peak] = 2'd0;
        best             = '0;
      end
      choice[peak] = '0;
      for (int hypothesis = HYPOTHESES - 1; hypothesis >= 0; hypothesis--) begin
        if (best[hypothesis]) begin
          choice[peak] = 3'(hypothesis);
        end
      end
      qualified[peak] = base_valid[current_lane][peak] && confidence[peak] >= min_score;
    end
  end

  always_comb begin
    for (int peak = 0; peak < PEAKS; peak++) begin
      place[peak] = '0;
      for (int other = 0; other < PEAKS; other++) begin
        if (other != peak && qualified[other]
            && (!qualified[peak] || confidence[other] > confidence[peak]
                || (confidence[other] == confidence[peak]
                    && base_rank[current_lane][other] < base_rank[current_lane][peak]))) begin
          place[peak] = place[peak] + 2'd1;
        end
      end
    end
    found       = '0;
    found_index = '0;
    for (int peak = 0; peak < PEAKS; peak++) begin
      for (int index = 0; index < RETURNS; index++) begin
        if (qualified[peak] && place[peak] == 2'(index)) begin
          found[index]       = 1'b1;
          found_index[index] = 2'(peak);
        end
      end
    end
  end

  // ==========================================================================
  // Resolution
  // ==========================================================================
  logic [PEAKS-1:0][1:0]   result_confidence;
  logic [PEAKS-1:0][2:0]   result_choice;
  logic [RETURNS-1:0]      result_found;
  logic [RETURNS-1:0][1:0] result_index;
  logic                    result_lane;

  assign resolve = vector_done == 2'b11 && held_stale == '0 && base_ready[current_lane];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      current <= '0;
    end else if (resolve) begin
      current <= current + 2'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (resolve) begin
      result_confidence <= confidence;
      result_choice     <= choice;
      result_found      <= found;
      result_index      <= found_index;
      result_lane       <= current_lane;
    end
  end

  // ==========================================================================
  // Result fields
  // ==========================================================================
  // Range is a_i + j* x N0 of the selected peak, below 8 x BINS. A missing
  // return is sent as empty with all other fields zero.
  logic               emit_pending;
  logic               emit_index;
  logic [1:0]         selected;
  logic [RANGE_W-1:0] range;

  assign selected = result_index[emit_index];
  assign range    = RANGE_W'(base_position[result_lane][selected])
                  + RANGE_W'(result_choice[selected]) * RANGE_W'(nbins[0]);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_pending <= 1'b0;
      emit_index   <= 1'b0;
      push_valid   <= 1'b0;
    end else begin
      push_valid <= emit_pending;
      if (resolve) begin
        emit_pending <= 1'b1;
      end else if (emit_pending) begin
        emit_index <= !emit_index;
        if (emit_index) begin
          emit_pending <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (emit_pending) begin
      if (result_found[emit_index]) begin
        push_data <= {1'b0, result_confidence[selected], range, base_amplitude[result_lane][selected]};
      end else begin
        push_data <= {1'b1, (FIELDS_W - 1)'(0)};
      end
    end
  end

  assign busy = |list_done || |bank_start || |bank_stepping || |held_stale || held_request
                || resolve || emit_pending || push_valid;

  // ==========================================================================
  // Rules
  // ==========================================================================
  // Lists of periods 1 and 2 close only for the macropixel being resolved and
  // once each, a lane's period-0 list is used before the lane closes the
  // next, and the words of one macropixel are out before the next is resolved.
  logic foreign_list;

  always_comb begin
    foreign_list = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (list_done[lane] && list_period[lane] != 2'd0 && list_macropixel[lane] != current) begin
        foreign_list = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else if (rst_n) begin
      list_order:     assert (!foreign_list);
      list_repeat:    assert ((vector_done & closed) == '0);
      buffer_overrun: assert ((base_done & base_ready) == '0);
      word_overrun:   assert (!(resolve && emit_pending));
    end
  end

endmodule
