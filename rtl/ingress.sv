// ============================================================================
// ingress.sv
// Event port, field checks, frame state and bank dispatch
// ============================================================================

module ingress
  import serow_pkg::*;
#(
  parameter  int BINS       = 1024,
  localparam int BIN_W      = $clog2(BINS),
  localparam int NBINS_W    = BIN_W + 1,
  localparam int EV_BIN_LSB = EV_PER_LSB - BIN_W
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // Event port
  input  logic                             ev_valid,
  input  logic [31:0]                      ev_data,
  output logic                             ev_ready,

  // Control
  input  logic [PERIODS-1:0][NBINS_W-1:0]  nbins,
  input  logic                             port_block,
  input  logic                             frame_done,
  input  logic                             scan_busy,

  // Bank queues
  output logic [BANKS-1:0]                 bank_push,
  output logic [BIN_W-1:0]                 push_bin,
  input  logic [BANKS-1:0]                 bank_full,

  // Frame
  output logic                             frame_end,
  output logic [FRAME_W-1:0]               frame_number,
  output logic                             frame_open,

  // Dropped events
  output logic [7:0]                       drop_outside,
  output logic [7:0]                       drop_period,
  output logic [7:0]                       drop_bin,
  output logic [7:0]                       drop_kind,
  output logic [7:0]                       drop_start,
  output logic [7:0]                       drop_end
);

  typedef struct packed {
    logic [1:0]       macropixel;
    logic [1:0]       period;
    logic [BIN_W-1:0] bin;
  } photon_t;

  typedef enum logic [1:0] {
    BETWEEN_FRAMES = 2'd0,
    IN_FRAME       = 2'd1,
    AWAIT_RESULTS  = 2'd2
  } frame_state_t;

  // ==========================================================================
  // Port register
  // ==========================================================================

  logic        port_valid;
  logic [31:0] port_data;
  logic        port_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= ev_valid & port_ready;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= ev_data;
  end

  // ==========================================================================
  // Field checks
  // ==========================================================================

  frame_state_t       state;
  frame_state_t       state_next;
  logic [1:0]         port_kind;
  photon_t            port_photon;
  logic [NBINS_W-1:0] bin_limit;
  logic               port_is_photon;
  logic               port_is_start;
  logic               port_is_end;
  logic               in_frame;
  logic               period_valid;
  logic               bin_beyond;
  logic               photon_accept;
  logic               start_accept;
  logic               end_accept;
  logic [5:0]         drop_hit;

  assign port_kind              = port_data[EV_KIND_LSB +: 2];
  assign port_photon.macropixel = port_data[EV_MP_LSB +: 2];
  assign port_photon.period     = port_data[EV_PER_LSB +: 2];
  assign port_photon.bin        = port_data[EV_BIN_LSB +: BIN_W];

  assign port_is_photon = port_valid & (port_kind == KIND_PHOTON);
  assign port_is_start  = port_valid & (port_kind == KIND_FRAME_START);
  assign port_is_end    = port_valid & (port_kind == KIND_FRAME_END);
  assign in_frame       = (state == IN_FRAME);

  always_comb begin
    bin_limit = nbins[0];
    if (port_photon.period == 2'd1) begin
      bin_limit = nbins[1];
    end
    if (port_photon.period == 2'd2) begin
      bin_limit = nbins[2];
    end
  end

  // Malformed events, tested in order
  assign period_valid = (port_photon.period != 2'd3);
  assign bin_beyond   = ({1'b0, port_photon.bin} >= bin_limit);

  assign drop_hit[0] = port_valid & (port_kind == KIND_RESERVED);
  assign drop_hit[1] = port_is_photon & ~in_frame;
  assign drop_hit[2] = port_is_photon & in_frame & ~period_valid;
  assign drop_hit[3] = port_is_photon & in_frame & period_valid & bin_beyond;
  assign drop_hit[4] = port_is_start & (state != BETWEEN_FRAMES);
  assign drop_hit[5] = port_is_end & ~in_frame;

  assign photon_accept = port_is_photon & in_frame & period_valid & ~bin_beyond;
  assign start_accept  = port_is_start & (state == BETWEEN_FRAMES);
  assign end_accept    = port_is_end & in_frame;

  // ==========================================================================
  // Drop counters
  // ==========================================================================

  logic [5:0][7:0] drop_count;
  logic            drop_clk;

  clock_gate u_drop_gate (
    .clk         (clk),
    .enable      (|drop_hit),
    .test_enable (scan_en),
    .gated_clk   (drop_clk)
  );

  always_ff @(posedge drop_clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else begin
      for (int counter = 0; counter < 6; counter++) begin
        if (drop_hit[counter] && drop_count[counter] != 8'hFF) begin
          drop_count[counter] <= drop_count[counter] + 8'd1;
        end
      end
    end
  end

  assign drop_kind    = drop_count[0];
  assign drop_outside = drop_count[1];
  assign drop_period  = drop_count[2];
  assign drop_bin     = drop_count[3];
  assign drop_start   = drop_count[4];
  assign drop_end     = drop_count[5];

  // ==========================================================================
  // Frame state
  // ==========================================================================

  logic results_done;

  always_comb begin
    state_next = state;
    if (start_accept) begin
      state_next = IN_FRAME;
    end
    if (end_accept) begin
      state_next = AWAIT_RESULTS;
    end
    if (state == AWAIT_RESULTS && (frame_done || results_done) && !scan_busy) begin
      state_next = BETWEEN_FRAMES;
    end
  end

  // Results ahead of the scan
  // With bin counts below BINS the last result can enter the FIFO while the
  // scan still clears the top words of a bank, so the port waits for both.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      results_done <= 1'b0;
    end else if (state_next == BETWEEN_FRAMES) begin
      results_done <= 1'b0;
    end else if (state == AWAIT_RESULTS && frame_done) begin
      results_done <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= BETWEEN_FRAMES;
    end else begin
      state <= state_next;
    end
  end

  // Only one frame is open at a time, and ev_ready stays low until its
  // results are out, so the number can be loaded at the start and held.
  logic frame_clk;

  clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (start_accept),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    frame_number <= port_data[EV_FRAME_LSB +: FRAME_W];
  end

  assign frame_open = (state != BETWEEN_FRAMES) | port_is_start;

  // Drain bound. The last write of a photon taken before the frame end at
  // edge T is made no later than edge T + 12.
  // 1. ev_ready in a cycle is at most the inverse of the head stall of the
  //    cycle before, and an unstalled head leaves every cycle. The photons in
  //    the port register and skid buffer therefore number at most one plus the
  //    stall of the cycle before, and at most one in the cycle before T, which
  //    follows an unstalled cycle. After T at most one photon is left, in the
  //    skid buffer, and only if it stalled in the cycle before T.
  // 2. A bank issues a read at an edge when its queue is not empty and it did
  //    not issue two edges before, so it issues at most two reads in any four
  //    edges. A read issued at edge e writes at edge e + 3.
  // 3. Five photons left for one bank after T (four queued, one in the skid
  //    buffer) need a full queue in the cycle before T and no issue at T, so
  //    the bank issued at T - 2 but not at T - 1. They issue at T + 1, T + 2,
  //    T + 5, T + 6 and T + 9, and the last one writes at T + 12. With four or
  //    fewer left the first issue comes by T + 3 and the last write by T + 11.
  assign frame_end = port_is_end & in_frame;

  // ==========================================================================
  // Skid buffer and dispatch
  // ==========================================================================

  photon_t          skid [2];
  logic [1:0]       skid_count;
  logic             skid_push;
  logic             skid_pop;
  logic             skid_slot;
  logic             head_from_skid;
  logic             head_valid;
  photon_t          head;
  logic [BANKS-1:0] head_bank;
  logic             stall;
  logic             dispatch;

  assign head_from_skid = (skid_count != 2'd0);
  assign head_valid     = head_from_skid | photon_accept;
  assign head           = head_from_skid ? skid[0] : port_photon;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      head_bank[bank] = (head.macropixel == 2'(bank / PERIODS)) & (head.period == 2'(bank % PERIODS));
    end
  end

  assign stall     = head_valid & ((head_bank & bank_full) != '0);
  assign dispatch  = head_valid & ~stall;
  assign bank_push = dispatch ? head_bank : '0;
  assign push_bin  = head.bin;

  // A photon in the port register goes to the skid buffer unless it leaves at once
  assign skid_pop  = dispatch & head_from_skid;
  assign skid_push = photon_accept & (head_from_skid | stall);
  assign skid_slot = skid_count[1] | (skid_count[0] & ~skid_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count <= '0;
    end else begin
      skid_count <= skid_count + 2'(skid_push) - 2'(skid_pop);
    end
  end

  logic skid_clk;

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_push || skid_pop),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    if (skid_pop) begin
      skid[0] <= skid[1];
    end
    if (skid_push) begin
      skid[skid_slot] <= port_photon;
    end
  end

  // ==========================================================================
  // Ready
  // ==========================================================================

  // The frame end is seen at the pins so that ev_ready is low from T + 1
  logic closing;
  logic opening;
  logic port_held;

  assign closing = ev_valid & port_ready & (ev_data[EV_KIND_LSB +: 2] == KIND_FRAME_END) & (state_next == IN_FRAME);

  // The block holds the port only between frames. A load or BIST hold can
  // rise at the edge that takes a frame start, or one cycle before it while
  // ev_ready still shows the open port, and the hold then falls again. The
  // start is therefore seen at the pins as well, so ev_ready stays high.
  assign opening    = ev_valid & port_ready & (ev_data[EV_KIND_LSB +: 2] == KIND_FRAME_START);
  assign port_held  = port_block & ~opening & (state_next != IN_FRAME);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_ready <= 1'b0;
    end else begin
      port_ready <= ~port_held & ~stall & ~closing & (state_next != AWAIT_RESULTS);
    end
  end

  // The synchronized reset also gates the pin, so that its fall at a reset is
  // a clocked path that the output budget times, unlike the register's clear.
  assign ev_ready = port_ready & rst_n;

  // ==========================================================================
  // Rules
  // ==========================================================================

  // Checked only out of a known reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else if (rst_n) begin
      skid_overflow: assert (!(skid_push && skid_count == 2'd2 && !skid_pop));
    end
  end

endmodule
