// ============================================================================
// scan_addr_miter.sv
// scan_seq against its copy with an unreset scan address
// ============================================================================

module scan_addr_miter
  import serow_pkg::*;
#(
  parameter  int BINS    = 1024,
  localparam int NBINS_W = $clog2(BINS) + 1,
  localparam int WORD_W  = $clog2(BINS) - 2
) (
  input logic                            clk,
  input logic                            rst_n,
  input logic                            scan_en,
  input logic [PERIODS-1:0][NBINS_W-1:0] nbins,
  input logic                            frame_end,
  input logic                            fifo_empty,
  input logic [BANKS-1:0]                bank_idle
);

  localparam int LANES = 2;

  // ==========================================================================
  // Both copies on the same inputs
  // ==========================================================================
  logic [BANKS-1:0]            scan_rd     [2];
  logic [BANKS-1:0]            scan_wr     [2];
  logic [BANKS-1:0][WORD_W-1:0] scan_addr  [2];
  logic [LANES-1:0]            lane_read   [2];
  logic [LANES-1:0]            lane_wrap   [2];
  logic [LANES-1:0]            lane_first  [2];
  logic [LANES-1:0][1:0]       lane_part   [2];
  logic [LANES-1:0][3:0]       lane_bank   [2];
  logic                        scan_busy   [2];

  scan_seq #(.LANES(LANES), .BINS(BINS)) reference (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .nbins      (nbins),
    .frame_end  (frame_end),
    .fifo_empty (fifo_empty),
    .bank_idle  (bank_idle),
    .scan_rd    (scan_rd[0]),
    .scan_wr    (scan_wr[0]),
    .scan_addr  (scan_addr[0]),
    .lane_read  (lane_read[0]),
    .lane_wrap  (lane_wrap[0]),
    .lane_first (lane_first[0]),
    .lane_part  (lane_part[0]),
    .lane_bank  (lane_bank[0]),
    .scan_busy  (scan_busy[0])
  );

  scan_seq_unreset #(.LANES(LANES), .BINS(BINS)) mutant (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .nbins      (nbins),
    .frame_end  (frame_end),
    .fifo_empty (fifo_empty),
    .bank_idle  (bank_idle),
    .scan_rd    (scan_rd[1]),
    .scan_wr    (scan_wr[1]),
    .scan_addr  (scan_addr[1]),
    .lane_read  (lane_read[1]),
    .lane_wrap  (lane_wrap[1]),
    .lane_first (lane_first[1]),
    .lane_part  (lane_part[1]),
    .lane_bank  (lane_bank[1]),
    .scan_busy  (scan_busy[1])
  );

  // ==========================================================================
  // Start
  // ==========================================================================
  // Both copies start in reset, and registers without a reset start equal, as
  // from one power-up. The scan address of the copy under test is left free.
  logic start = 1'b1;

  always_ff @(posedge clk) begin
    start <= 1'b0;
  end

  always_comb begin
    if (start) begin
      assume (!rst_n);
      assume (reference.lane_wrap == mutant.lane_wrap);
      assume (reference.lane_first == mutant.lane_first);
      assume (reference.lane_part == mutant.lane_part);
      assume (reference.lane_bank == mutant.lane_bank);
      assume (reference.u_clock_gate.u_cell.open == mutant.u_clock_gate.u_cell.open);
    end
  end

  // ==========================================================================
  // Properties
  // ==========================================================================
  // Every register but the address agrees, and so does the address in each
  // cycle in which a bank samples it. The register and latch equalities are
  // there for the induction step.
  always_comb begin
    assert (reference.state == mutant.state);
    assert (reference.wait_count == mutant.wait_count);
    assert (reference.position == mutant.position);
    assert (reference.u_clock_gate.u_cell.open == mutant.u_clock_gate.u_cell.open);
    assert (scan_rd[0] == scan_rd[1]);
    assert (scan_wr[0] == scan_wr[1]);
    assert (lane_read[0] == lane_read[1]);
    assert (lane_wrap[0] == lane_wrap[1]);
    assert (lane_first[0] == lane_first[1]);
    assert (lane_part[0] == lane_part[1]);
    assert (lane_bank[0] == lane_bank[1]);
    assert (scan_busy[0] == scan_busy[1]);
    for (int bank = 0; bank < BANKS; bank++) begin
      if (scan_rd[0][bank] || scan_wr[0][bank]) begin
        assert (scan_addr[0][bank] == scan_addr[1][bank]);
      end
    end
  end

endmodule

// Clock gate cell for the proof: enable latched while the clock is low
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic CLK,
  input  logic GATE,
  input  logic SCE
);

  logic open;

  always_latch begin
    if (!CLK) begin
      open = GATE | SCE;
    end
  end

  assign GCLK = CLK & open;

endmodule
