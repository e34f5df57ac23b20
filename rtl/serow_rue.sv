// ============================================================================
// serow_rue.sv
// Histogram and range-unwrapping slice, top level
// ============================================================================

module serow_rue
  import serow_pkg::*;
#(
  parameter int LANES = 2,
  parameter int BINS  = 1024
) (
  // Core clock and reset
  input  logic        core_clk,
  input  logic        core_rst_n,

  // Event stream, west
  input  logic        ev_valid,
  input  logic [31:0] ev_data,
  output logic        ev_ready,

  // Result stream, east
  output logic        res_valid,
  output logic [63:0] res_data,
  input  logic        res_ready,

  // Configuration ring, north
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic        ring_in_first,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_first,
  output logic [7:0]  ring_out_data,

  // Test, north
  input  logic        test_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // ==========================================================================
  // Sizes and configuration type
  // ==========================================================================
  localparam int BIN_W   = $clog2(BINS);
  localparam int NBINS_W = BIN_W + 1;
  localparam int WORD_W  = BIN_W - 2;
  localparam int RANGE_W = BIN_W + $clog2(HYPOTHESES);

  // Configuration, as held in the master, applied and working copies
  typedef struct packed {
    logic [TAPS-1:0][COEF_W-1:0]      coef;
    logic [3:0]                       delay;
    logic [PERIODS-1:0][NBINS_W-1:0]  nbins;
    logic [PERIODS-1:0][THRESH_W-1:0] thresh;
    logic [7:0]                       tol;
    logic [2:0]                       hyp;
    logic [1:0]                       min_score;
  } cfg_t;

  // Reset values of every copy
  localparam cfg_t CFG_DEFAULT = '{
    coef:      {8'sd1, 8'sd3, 8'sd6, 8'sd8, 8'sd8, 8'sd6, 8'sd3, 8'sd1},
    delay:     4'd4,
    nbins:     {NBINS_W'(900), NBINS_W'(1000), NBINS_W'(1024)},
    thresh:    {26'd512, 26'd512, 26'd512},
    tol:       8'd2,
    hyp:       3'd7,
    min_score: 2'd1
  };

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic core_clock;
  logic ring_clock;
  logic core_reset_n;
  logic ring_reset_n;

  clock_mux u_core_clock_mux (
    .clk0   (core_clk),
    .clk1   (test_clk),
    .select (test_mode),
    .clk    (core_clock)
  );

  clock_mux u_ring_clock_mux (
    .clk0   (ring_clk),
    .clk1   (test_clk),
    .select (test_mode),
    .clk    (ring_clock)
  );

  reset_sync u_core_reset_sync (
    .clk       (core_clock),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  reset_sync u_ring_reset_sync (
    .clk       (ring_clock),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_reset_n)
  );

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // ==========================================================================
  // Configuration
  // ==========================================================================
  cfg_t    master;
  cfg_t    cfg;
  status_t mirror;
  status_t status;
  logic    apply_write;
  logic    bist_write;
  logic    apply_pending;
  logic    bist_pending;
  logic    applied_valid;
  logic    mirror_core_ready;
  logic    core_ready;
  logic    cfg_hold;
  logic    bist_start;
  logic    frame_open;
  logic    frame_end;
  logic    scan_busy;
  logic    mbist_busy;
  logic    clear_done;

  ring_node #(
    .BINS        (BINS),
    .cfg_t       (cfg_t),
    .CFG_DEFAULT (CFG_DEFAULT)
  ) u_ring_node (
    .clk               (ring_clock),
    .rst_n             (ring_reset_n),
    .scan_en           (scan_en),
    .ring_in_valid     (ring_in_valid),
    .ring_in_first     (ring_in_first),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_first    (ring_out_first),
    .ring_out_data     (ring_out_data),
    .master            (master),
    .apply_write       (apply_write),
    .bist_write        (bist_write),
    .apply_pending     (apply_pending),
    .bist_pending      (bist_pending),
    .applied_valid     (applied_valid),
    .mirror            (mirror),
    .mirror_core_ready (mirror_core_ready)
  );

  cfg_sync #(
    .cfg_t       (cfg_t),
    .CFG_DEFAULT (CFG_DEFAULT)
  ) u_cfg_sync (
    .scan_en           (scan_en),
    .ring_clk          (ring_clock),
    .ring_rst_n        (ring_reset_n),
    .master            (master),
    .apply_write       (apply_write),
    .bist_write        (bist_write),
    .apply_pending     (apply_pending),
    .bist_pending      (bist_pending),
    .applied_valid     (applied_valid),
    .mirror            (mirror),
    .mirror_core_ready (mirror_core_ready),
    .core_clk          (core_clock),
    .core_rst_n        (core_reset_n),
    .frame_open        (frame_open),
    .frame_end         (frame_end),
    .scan_busy         (scan_busy),
    .mbist_busy        (mbist_busy),
    .clear_done        (clear_done),
    .status            (status),
    .cfg               (cfg),
    .core_ready        (core_ready),
    .cfg_hold          (cfg_hold),
    .bist_start        (bist_start)
  );

  // ==========================================================================
  // Ingress
  // ==========================================================================
  logic                 port_block;
  logic                 frame_done;
  logic [BANKS-1:0]     bank_push;
  logic [BIN_W-1:0]     push_bin;
  logic [BANKS-1:0]     bank_full;
  logic [BANKS-1:0]     bank_idle;
  logic [FRAME_W-1:0]   frame_number;
  logic [FRAME_W-1:0]   frames;
  logic [BANKS-1:0]     bist_fail;
  logic                 bist_done;

  assign port_block = !core_ready || mbist_busy || cfg_hold;

  ingress #(
    .BINS (BINS)
  ) u_ingress (
    .clk          (core_clock),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .ev_valid     (ev_valid),
    .ev_data      (ev_data),
    .ev_ready     (ev_ready),
    .nbins        (cfg.nbins),
    .port_block   (port_block),
    .frame_done   (frame_done),
    .scan_busy    (scan_busy),
    .bank_push    (bank_push),
    .push_bin     (push_bin),
    .bank_full    (bank_full),
    .frame_end    (frame_end),
    .frame_number (frame_number),
    .frame_open   (frame_open),
    .drop_outside (status.drop_outside),
    .drop_period  (status.drop_period),
    .drop_bin     (status.drop_bin),
    .drop_kind    (status.drop_kind),
    .drop_start   (status.drop_start),
    .drop_end     (status.drop_end)
  );

  // Status counted in the core
  assign status.frames    = frames;
  assign status.bist_fail = bist_fail;
  assign status.bist_done = bist_done;
  assign status.bist_busy = mbist_busy && clear_done;

  // ==========================================================================
  // Histogram banks and memory BIST
  // ==========================================================================
  logic [BANKS-1:0]              scan_rd;
  logic [BANKS-1:0]              scan_wr;
  logic [BANKS-1:0][WORD_W-1:0]  scan_addr;
  logic [BANKS-1:0][63:0]        rd_data;
  logic                          bist_en;
  logic [BANKS-1:0]              bist_men;
  logic                          bist_wen;
  logic                          bist_ren;
  logic [WORD_W-1:0]             bist_addr;
  logic [63:0]                   bist_din;
  logic [63:0]                   bist_bm;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    hist_bank #(
      .BINS (BINS)
    ) u_hist_bank (
      .clk       (core_clock),
      .rst_n     (core_reset_n),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .push      (bank_push[b]),
      .push_bin  (push_bin),
      .full      (bank_full[b]),
      .idle      (bank_idle[b]),
      .scan_rd   (scan_rd[b]),
      .scan_wr   (scan_wr[b]),
      .scan_addr (scan_addr[b]),
      .rd_data   (rd_data[b]),
      .bist_en   (bist_en),
      .bist_men  (bist_men[b]),
      .bist_wen  (bist_wen),
      .bist_ren  (bist_ren),
      .bist_addr (bist_addr),
      .bist_din  (bist_din),
      .bist_bm   (bist_bm)
    );
  end

  mbist_ctrl #(
    .BINS (BINS)
  ) u_mbist_ctrl (
    .clk        (core_clock),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .start      (bist_start),
    .busy       (mbist_busy),
    .clear_done (clear_done),
    .fail       (bist_fail),
    .done       (bist_done),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_din   (bist_din),
    .bist_bm    (bist_bm),
    .rd_data    (rd_data)
  );

  // ==========================================================================
  // Frame scan and read path
  // ==========================================================================
  logic                   fifo_empty;
  logic [LANES-1:0]       lane_read;
  logic [LANES-1:0]       lane_wrap;
  logic [LANES-1:0]       lane_first;
  logic [LANES-1:0][1:0]  lane_part;
  logic [LANES-1:0][3:0]  lane_bank;
  logic [LANES-1:0][63:0] word;
  logic [LANES-1:0]       word_valid;
  logic [LANES-1:0]       word_wrap;
  logic [LANES-1:0]       word_first;
  logic [LANES-1:0][1:0]  word_part;
  logic [LANES-1:0][3:0]  word_bank;
  logic                   scan_start;

  scan_seq #(
    .LANES (LANES),
    .BINS  (BINS)
  ) u_scan_seq (
    .clk        (core_clock),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .nbins      (cfg.nbins),
    .frame_end  (frame_end),
    .fifo_empty (fifo_empty),
    .bank_idle  (bank_idle),
    .scan_rd    (scan_rd),
    .scan_wr    (scan_wr),
    .scan_addr  (scan_addr),
    .lane_read  (lane_read),
    .lane_wrap  (lane_wrap),
    .lane_first (lane_first),
    .lane_part  (lane_part),
    .lane_bank  (lane_bank),
    .scan_busy  (scan_busy),
    .scan_start (scan_start)
  );

  read_mux #(
    .LANES (LANES)
  ) u_read_mux (
    .clk        (core_clock),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .scan_busy  (scan_busy),
    .rd_data    (rd_data),
    .lane_read  (lane_read),
    .lane_wrap  (lane_wrap),
    .lane_first (lane_first),
    .lane_part  (lane_part),
    .lane_bank  (lane_bank),
    .word       (word),
    .word_valid (word_valid),
    .word_wrap  (word_wrap),
    .word_first (word_first),
    .word_part  (word_part),
    .word_bank  (word_bank)
  );

  // ==========================================================================
  // Filter lanes and peak pickers
  // ==========================================================================
  logic [LANES-1:0]                                  list_done;
  logic [LANES-1:0][1:0]                             list_macropixel;
  logic [LANES-1:0][1:0]                             list_period;
  logic [LANES-1:0][PEAKS-1:0]                       peak_valid;
  logic [LANES-1:0][PEAKS-1:0]                       peak_stale;
  logic [LANES-1:0][PEAKS-1:0][1:0]                  peak_rank;
  logic [LANES-1:0][PEAKS-1:0][FIR_W-2:0]            peak_amplitude;
  logic [LANES-1:0][PEAKS-1:0][BIN_W-1:0]            peak_position;
  logic [LANES-1:0][PEAKS-1:0][PEAKS*HYPOTHESES-1:0] peak_mask;
  logic [LANES-1:0]                                  match_request;
  logic [LANES-1:0][BIN_W-1:0]                       match_lower;
  logic [LANES-1:0][BIN_W-1:0]                       match_upper;
  logic [LANES-1:0]                                  match_wrap;
  logic [LANES-1:0][PEAKS*HYPOTHESES-1:0]            match_mask;
  logic [LANES-1:0]                                  store_ready;
  logic [LANES-1:0][MACROPIXELS-1:0]                 lane_saturated;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic                   fir_valid;
    logic signed [FIR_W-1:0] fir_y;
    logic [BIN_W-1:0]       fir_bin;
    logic [3:0]             fir_hist;
    logic                   fir_last;

    filter_lane #(
      .BINS (BINS)
    ) u_filter_lane (
      .clk        (core_clock),
      .rst_n      (core_reset_n),
      .scan_en    (scan_en),
      .scan_busy  (scan_busy),
      .coef       (cfg.coef),
      .nbins      (cfg.nbins),
      .word       (word[lane]),
      .word_valid (word_valid[lane]),
      .word_wrap  (word_wrap[lane]),
      .word_first (word_first[lane]),
      .word_part  (word_part[lane]),
      .word_bank  (word_bank[lane]),
      .fir_valid  (fir_valid),
      .fir_y      (fir_y),
      .fir_bin    (fir_bin),
      .fir_hist   (fir_hist),
      .fir_last   (fir_last),
      .saturated  (lane_saturated[lane])
    );

    peak_picker #(
      .BINS (BINS)
    ) u_peak_picker (
      .clk             (core_clock),
      .rst_n           (core_reset_n),
      .scan_en         (scan_en),
      .delay           (cfg.delay),
      .nbins           (cfg.nbins),
      .thresh          (cfg.thresh),
      .tol             (cfg.tol),
      .fir_valid       (fir_valid),
      .fir_y           (fir_y),
      .fir_bin         (fir_bin),
      .fir_hist        (fir_hist),
      .fir_last        (fir_last),
      .list_done       (list_done[lane]),
      .list_macropixel (list_macropixel[lane]),
      .list_period     (list_period[lane]),
      .peak_valid      (peak_valid[lane]),
      .peak_stale      (peak_stale[lane]),
      .peak_rank       (peak_rank[lane]),
      .peak_amplitude  (peak_amplitude[lane]),
      .peak_position   (peak_position[lane]),
      .peak_mask       (peak_mask[lane]),
      .match_request   (match_request[lane]),
      .match_lower     (match_lower[lane]),
      .match_upper     (match_upper[lane]),
      .match_wrap      (match_wrap[lane]),
      .match_mask      (match_mask[lane]),
      .store_ready     (store_ready[lane])
    );
  end

  // ==========================================================================
  // Pairing and egress
  // ==========================================================================
  logic                     push_valid;
  logic [RANGE_W+FIR_W+1:0] push_data;

  pairing #(
    .LANES (LANES),
    .BINS  (BINS)
  ) u_pairing (
    .clk             (core_clock),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .nbins           (cfg.nbins),
    .tol             (cfg.tol),
    .hyp             (cfg.hyp),
    .min_score       (cfg.min_score),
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
    .match_mask      (match_mask),
    .store_ready     (store_ready),
    .push_valid      (push_valid),
    .push_data       (push_data)
  );

  // Saturated counts of all lanes
  logic [MACROPIXELS-1:0] saturated;

  always_comb begin
    saturated = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      saturated = saturated | lane_saturated[lane];
    end
  end

  egress #(
    .BINS (BINS)
  ) u_egress (
    .clk          (core_clock),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .frame_number (frame_number),
    .push_valid   (push_valid),
    .push_data    (push_data),
    .scan_start   (scan_start),
    .saturated    (saturated),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .res_ready    (res_ready),
    .fifo_empty   (fifo_empty),
    .frame_done   (frame_done),
    .frames       (frames)
  );

endmodule
