// ============================================================================
// filter_lane.sv
// Bin serializer and circular 8-tap FIR
// ============================================================================

module filter_lane
  import serow_pkg::*;
#(
  parameter  int BINS    = 1024,
  localparam int BIN_W   = $clog2(BINS),
  localparam int NBINS_W = BIN_W + 1
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic                             scan_busy,
  input  logic [TAPS-1:0][COEF_W-1:0]      coef,
  input  logic [PERIODS-1:0][NBINS_W-1:0]  nbins,
  input  logic [63:0]                      word,
  input  logic                             word_valid,
  input  logic                             word_wrap,
  input  logic                             word_first,
  input  logic [1:0]                       word_part,
  input  logic [3:0]                       word_bank,
  output logic                             fir_valid,
  output logic signed [FIR_W-1:0]          fir_y,
  output logic [BIN_W-1:0]                 fir_bin,
  output logic [3:0]                       fir_hist,
  output logic                             fir_last,
  output logic [MACROPIXELS-1:0]           saturated
);

  localparam int WRAP_BINS = TAPS - 1;
  localparam int PRODUCT_W = COEF_W + COUNT_W;

  // ==========================================================================
  // Clock gate
  // ==========================================================================
  logic gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (scan_busy),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ==========================================================================
  // Word decode
  // ==========================================================================
  logic [3:0][COUNT_W-1:0] word_bins;
  logic                    scan_word;
  logic                    start;
  logic                    ahead;

  assign word_bins = word;
  assign scan_word = word_valid && !word_wrap;
  assign start     = scan_word && word_first;
  assign ahead     = word_valid && word_wrap;

  // ==========================================================================
  // Wrap-around bins
  // ==========================================================================
  // The three read-ahead words hold bins 4t - 8 to 4t + 3, where word t holds
  // bin N-1 at place r. Bin N-7 + p is then bin p + 2 + r of those twelve.
  logic [WRAP_BINS-1:0][COUNT_W-1:0] wrap;
  logic [1:0]                        wrap_offset;
  logic                              wrap_clk;

  assign wrap_offset = 2'(nbins[word_bank % 4'(PERIODS)] - NBINS_W'(1));

  clock_gate u_wrap_gate (
    .clk         (clk),
    .enable      (ahead),
    .test_enable (scan_en),
    .gated_clk   (wrap_clk)
  );

  always_ff @(posedge wrap_clk) begin
    for (int position = 0; position < WRAP_BINS; position++) begin
      logic [3:0] index;
      index = 4'(position + 2) + 4'(wrap_offset);
      if (word_part == index[3:2]) begin
        wrap[position] <= word_bins[index[1:0]];
      end
    end
  end

  // ==========================================================================
  // Serializer and delay line
  // ==========================================================================
  // Bin 0 of a word enters the delay line straight from the lane word
  // register, so that register is free for read-ahead words in the next three
  // cycles. The first bin of a histogram loads the wrap-around bins behind it.
  // Bin 3 of a word waits in the top of the held bins for three cycles and
  // bin 2 for two, so those two load only in the cycles that change them.
  logic [2:0][COUNT_W-1:0]      held;
  logic [TAPS-1:0][COUNT_W-1:0] taps;
  logic                         word_taken;
  logic                         held_top_clk;
  logic                         held_middle_clk;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_taken <= 1'b0;
    end else begin
      word_taken <= scan_word;
    end
  end

  clock_gate u_held_top_gate (
    .clk         (clk),
    .enable      (scan_word),
    .test_enable (scan_en),
    .gated_clk   (held_top_clk)
  );

  clock_gate u_held_middle_gate (
    .clk         (clk),
    .enable      (scan_word || word_taken),
    .test_enable (scan_en),
    .gated_clk   (held_middle_clk)
  );

  always_ff @(posedge held_top_clk) begin
    held[2] <= word_bins[3];
  end

  always_ff @(posedge held_middle_clk) begin
    if (scan_word) begin
      held[1] <= word_bins[2];
    end else begin
      held[1] <= held[2];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (scan_word) begin
      held[0] <= word_bins[1];
    end else begin
      held[0] <= held[1];
    end

    if (scan_word) begin
      taps[0] <= word_bins[0];
    end else begin
      taps[0] <= held[0];
    end

    for (int tap = 1; tap < TAPS; tap++) begin
      if (start) begin
        taps[tap] <= wrap[WRAP_BINS - tap];
      end else begin
        taps[tap] <= taps[tap - 1];
      end
    end
  end

  // ==========================================================================
  // Bin count of the delay line head
  // ==========================================================================
  logic               tap_live;
  logic               tap_last;
  logic [BIN_W-1:0]   tap_bin;
  logic [3:0]         tap_hist;
  logic [NBINS_W-1:0] tap_nbins;

  assign tap_nbins = nbins[tap_hist % 4'(PERIODS)];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_live <= 1'b0;
      tap_last <= 1'b0;
    end else if (start) begin
      tap_live <= 1'b1;
      tap_last <= 1'b0;
    end else begin
      tap_live <= tap_live && !tap_last;
      tap_last <= tap_live && !tap_last && {1'b0, tap_bin} == tap_nbins - NBINS_W'(2);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start) begin
      tap_bin  <= '0;
      tap_hist <= word_bank;
    end else begin
      tap_bin <= tap_bin + BIN_W'(1);
    end
  end

  // ==========================================================================
  // Saturated counts
  // ==========================================================================
  // Only the head of the delay line is tested, because while tap_live is set it
  // holds bins 0 to N-1 of its own histogram and never a read-ahead bin.
  logic bin_saturated;

  assign bin_saturated = tap_live && &taps[0];

  always_comb begin
    for (int macropixel = 0; macropixel < MACROPIXELS; macropixel++) begin
      saturated[macropixel] = bin_saturated && tap_hist / 4'(PERIODS) == 4'(macropixel);
    end
  end

  // ==========================================================================
  // Products, summed in pairs
  // ==========================================================================
  // Counts are unsigned, so the product of a count and a coefficient is the
  // signed product with a zero above the count. A pair of them fits in 25 bits.
  localparam int PAIRS  = TAPS / 2;
  localparam int PAIR_W = PRODUCT_W + 1;

  logic signed [PAIR_W-1:0] pair_sum [PAIRS];
  logic                     pair_live;
  logic                     pair_last;
  logic [BIN_W-1:0]         pair_bin;
  logic [3:0]               pair_hist;

  always_ff @(posedge gated_clk) begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      pair_sum[pair] <= $signed(coef[2 * pair]) * $signed({1'b0, taps[2 * pair]})
                      + $signed(coef[2 * pair + 1]) * $signed({1'b0, taps[2 * pair + 1]});
    end
    pair_bin  <= tap_bin;
    pair_hist <= tap_hist;
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_live <= 1'b0;
      pair_last <= 1'b0;
    end else begin
      pair_live <= tap_live;
      pair_last <= tap_last;
    end
  end

  // ==========================================================================
  // Sum
  // ==========================================================================
  logic signed [FIR_W-1:0] sum;

  always_comb begin
    sum = '0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      sum = sum + {{(FIR_W - PAIR_W){pair_sum[pair][PAIR_W-1]}}, pair_sum[pair]};
    end
  end

  always_ff @(posedge gated_clk) begin
    fir_y    <= sum;
    fir_bin  <= pair_bin;
    fir_hist <= pair_hist;
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      fir_valid <= 1'b0;
      fir_last  <= 1'b0;
    end else begin
      fir_valid <= pair_live;
      fir_last  <= pair_last;
    end
  end

endmodule
