// ============================================================================
// peak_ties_tb.sv
// Peak picker lists with bin 0 tied
// ============================================================================

`timescale 1ns/1ps

module peak_ties_tb;

  import serow_pkg::*;

  localparam real CORE_PERIOD = 6.666;
  localparam int  BINS        = `LEVEL_BINS;
  localparam int  BIN_W       = $clog2(BINS);
  localparam int  NBINS_W     = BIN_W + 1;
  localparam int  SIZE        = 512;
  localparam int  DELAY       = 4;
  localparam int  THRESHOLD   = 512;
  localparam int  CASES       = 3;

  typedef struct {
    int bin;
    int value;
  } peak_t;

  logic                                   clk = 1'b0;
  logic                                   rst_n = 1'b0;
  logic                                   fir_valid = 1'b0;
  logic signed [FIR_W-1:0]                fir_y = '0;
  logic [BIN_W-1:0]                       fir_bin = '0;
  logic [3:0]                             fir_hist = '0;
  logic                                   fir_last = 1'b0;
  logic [PERIODS-1:0][NBINS_W-1:0]        nbins;
  logic [PERIODS-1:0][THRESH_W-1:0]       thresh;
  wire                                    list_done;
  wire  [1:0]                             list_macropixel;
  wire  [1:0]                             list_period;
  wire  [PEAKS-1:0]                       peak_valid;
  wire  [PEAKS-1:0]                       peak_stale;
  wire  [PEAKS-1:0][1:0]                  peak_rank;
  wire  [PEAKS-1:0][FIR_W-2:0]            peak_amplitude;
  wire  [PEAKS-1:0][BIN_W-1:0]            peak_position;
  wire  [PEAKS-1:0][PEAKS*HYPOTHESES-1:0] peak_mask;
  wire                                    match_request;
  wire  [BIN_W-1:0]                       match_lower;
  wire  [BIN_W-1:0]                       match_upper;
  wire                                    match_wrap;

  assign nbins  = {NBINS_W'(900), NBINS_W'(1000), NBINS_W'(SIZE)};
  assign thresh = {PERIODS{THRESH_W'(THRESHOLD)}};

  peak_picker #(
    .BINS (BINS)
  ) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .delay           (4'(DELAY)),
    .nbins           (nbins),
    .thresh          (thresh),
    .tol             (8'd2),
    .fir_valid       (fir_valid),
    .fir_y           (fir_y),
    .fir_bin         (fir_bin),
    .fir_hist        (fir_hist),
    .fir_last        (fir_last),
    .list_done       (list_done),
    .list_macropixel (list_macropixel),
    .list_period     (list_period),
    .peak_valid      (peak_valid),
    .peak_stale      (peak_stale),
    .peak_rank       (peak_rank),
    .peak_amplitude  (peak_amplitude),
    .peak_position   (peak_position),
    .peak_mask       (peak_mask),
    .match_request   (match_request),
    .match_lower     (match_lower),
    .match_upper     (match_upper),
    .match_wrap      (match_wrap),
    .match_mask      ('0),
    .store_ready     (1'b1)
  );

  always #(CORE_PERIOD / 2.0) clk = ~clk;

  // ==========================================================================
  // Histograms
  // ==========================================================================
  // Every case is a period-0 histogram, so no entry waits for the residue
  // store and the matcher's answer is never read.
  int    y [SIZE];
  string case_name;
  int    first_rank;

  task automatic pulse(int bin, int value);
    y[bin]                     = value;
    y[(bin + SIZE - 1) % SIZE] = value / 2;
    y[(bin + 1) % SIZE]        = value / 2;
  endtask

  // first_rank is the rank that the rule gives bin 0, or -1 for none
  task automatic load_case(int index);
    foreach (y[n]) y[n] = 0;
    case (index)
      0: begin
        case_name  = "tie_full";
        first_rank = 3;
        pulse(100, 4000);
        pulse(200, 2000);
        pulse(300, 4000);
        pulse(400, 3000);
        pulse(0, 2000);
      end
      1: begin
        case_name  = "tie_open";
        first_rank = 1;
        pulse(100, 3000);
        pulse(250, 2000);
        pulse(400, 1500);
        pulse(0, 2000);
      end
      default: begin
        case_name  = "below";
        first_rank = -1;
        pulse(100, 4000);
        pulse(200, 2000);
        pulse(300, 4000);
        pulse(400, 3000);
        pulse(0, 1999);
      end
    endcase
  endtask

  // ==========================================================================
  // Rule of the list
  // ==========================================================================
  function automatic int position_of(int bin);
    return (bin + SIZE - DELAY) % SIZE;
  endfunction

  function automatic bit is_peak(int n);
    return y[n] > THRESHOLD && y[n] > y[(n + SIZE - 1) % SIZE] && y[n] >= y[(n + 1) % SIZE];
  endfunction

  // The kept peaks in rank order: higher value first, then the lower bin
  function automatic void rule_list(ref peak_t kept[$]);
    bit taken [SIZE];
    kept.delete();
    for (int rank = 0; rank < PEAKS; rank++) begin
      int best = -1;
      for (int n = 0; n < SIZE; n++) begin
        if (is_peak(n) && !taken[n] && (best < 0 || y[n] > y[best])) best = n;
      end
      if (best < 0) break;
      taken[best] = 1'b1;
      kept.push_back('{bin: best, value: y[best]});
    end
  endfunction

  // ==========================================================================
  // Stream and check
  // ==========================================================================
  int    failed_cases = 0;
  string first_fault  = "";

  task automatic fault(string text);
    $display("check_peak_ties: %s: %s", case_name, text);
    if (first_fault == "") first_fault = {case_name, ": ", text};
  endtask

  // Inputs change on the falling edge, away from the latches of the gates
  task automatic stream(int hist);
    for (int n = 0; n < SIZE; n++) begin
      @(negedge clk);
      fir_valid = 1'b1;
      fir_bin   = BIN_W'(n);
      fir_y     = FIR_W'(y[n]);
      fir_hist  = 4'(hist);
      fir_last  = n == SIZE - 1;
    end
    @(negedge clk);
    fir_valid = 1'b0;
    fir_bin   = '0;
    fir_y     = '0;
    fir_last  = 1'b0;
  endtask

  task automatic check_list(int hist, ref peak_t kept[$]);
    bit seen [PEAKS];
    int faults = 0;

    if ($isunknown(peak_valid) || $countones(peak_valid) != kept.size()) begin
      fault($sformatf("%0d entries valid (%b), the rule keeps %0d", $countones(peak_valid), peak_valid, kept.size()));
      faults++;
    end
    if (list_macropixel !== 2'(hist / 3) || list_period !== 2'd0) begin
      fault($sformatf("list of macropixel %0d period %0d, streamed %0d and 0", list_macropixel, list_period, hist / 3));
      faults++;
    end

    for (int slot = 0; slot < PEAKS; slot++) begin
      int rank;
      int position;
      int amplitude;
      if (peak_valid[slot] !== 1'b1) continue;
      rank      = peak_rank[slot];
      position  = peak_position[slot];
      amplitude = peak_amplitude[slot];
      if ($isunknown(peak_rank[slot]) || rank >= kept.size() || seen[rank]) begin
        fault($sformatf("slot %0d has rank %b, which is out of the list or taken twice", slot, peak_rank[slot]));
        faults++;
        continue;
      end
      seen[rank] = 1'b1;
      if (peak_position[slot] !== BIN_W'(position_of(kept[rank].bin))
          || peak_amplitude[slot] !== (FIR_W - 1)'(kept[rank].value)
          || peak_stale[slot] !== 1'b0) begin
        fault($sformatf("rank %0d in slot %0d holds bin %0d (position %0d, amplitude %0d, stale %b), the rule gives bin %0d (position %0d, amplitude %0d)",
                        rank, slot, (position + DELAY) % SIZE, position, amplitude, peak_stale[slot],
                        kept[rank].bin, position_of(kept[rank].bin), kept[rank].value));
        faults++;
      end
    end

    if (faults == 0) begin
      $display("check_peak_ties: %s: %0d entries match the rule, bin 0 %s", case_name, kept.size(),
               first_rank < 0 ? "left out" : $sformatf("at rank %0d", first_rank));
    end else begin
      failed_cases++;
    end
  endtask

  task automatic run_case(int index);
    peak_t kept[$];
    int    hist;
    int    waited;
    int    ranked;
    bit    tied;

    load_case(index);
    hist = 3 * index;
    rule_list(kept);

    // A case that no longer makes its tie is a fault of the bench
    ranked = -1;
    tied   = 1'b0;
    foreach (kept[rank]) if (kept[rank].bin == 0) ranked = rank;
    for (int n = 1; n < SIZE; n++) if (is_peak(n) && y[n] == y[0]) tied = 1'b1;
    if (ranked != first_rank || (first_rank >= 0 && !tied)) begin
      fault($sformatf("the rule puts bin 0 at rank %0d with tie %0d, the case is written for rank %0d", ranked, tied, first_rank));
      failed_cases++;
      return;
    end

    stream(hist);

    waited = 0;
    while (list_done !== 1'b1 && waited < 2 * BINS) begin
      @(negedge clk);
      waited++;
    end
    if (list_done !== 1'b1) begin
      fault($sformatf("list_done did not rise within %0d cycles of the last bin", waited));
      failed_cases++;
      return;
    end
    check_list(hist, kept);

    @(negedge clk);
    if (list_done !== 1'b0 || peak_valid !== '0) begin
      fault("the list was not cleared after list_done");
      failed_cases++;
    end
    repeat (4) @(negedge clk);
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    for (int index = 0; index < CASES; index++) begin
      run_case(index);
    end

    if (failed_cases == 0) begin
      $display("check_peak_ties: PASS %0d lists of %0d bins match the rule, bin 0 tied at rank 3 of a full list and rank 1 of an open one",
               CASES, SIZE);
    end else begin
      $display("check_peak_ties: FAIL %0d of %0d lists differ from the rule, first %s", failed_cases, CASES, first_fault);
      $error("check_peak_ties: %0d of %0d lists differ from the rule", failed_cases, CASES);
    end
    $finish;
  end

endmodule
