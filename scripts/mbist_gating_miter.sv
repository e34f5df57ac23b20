// ============================================================================
// mbist_gating_miter.sv
// Gated BIST controller against the ungated controller
// ============================================================================

module mbist_gating_miter
  import serow_pkg::*;
#(
  parameter  int BINS   = 2048,
  localparam int WORD_W = $clog2(BINS) - 2
) (
  input logic                   clk,
  input logic                   rst_n,
  input logic                   scan_en,
  input logic                   start,
  input logic [BANKS-1:0][63:0] rd_data
);

  // ==========================================================================
  // Both controllers on the same inputs
  // ==========================================================================
  logic                   busy       [2];
  logic                   clear_done [2];
  logic [BANKS-1:0]       fail       [2];
  logic                   done       [2];
  logic                   bist_en    [2];
  logic [BANKS-1:0]       bist_men   [2];
  logic                   bist_wen   [2];
  logic                   bist_ren   [2];
  logic [WORD_W-1:0]      bist_addr  [2];
  logic [63:0]            bist_din   [2];
  logic [63:0]            bist_bm    [2];

  mbist_ctrl_ungated #(.BINS(BINS)) reference (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .start      (start),
    .busy       (busy[0]),
    .clear_done (clear_done[0]),
    .fail       (fail[0]),
    .done       (done[0]),
    .bist_en    (bist_en[0]),
    .bist_men   (bist_men[0]),
    .bist_wen   (bist_wen[0]),
    .bist_ren   (bist_ren[0]),
    .bist_addr  (bist_addr[0]),
    .bist_din   (bist_din[0]),
    .bist_bm    (bist_bm[0]),
    .rd_data    (rd_data)
  );

  mbist_ctrl #(.BINS(BINS)) gated (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .start      (start),
    .busy       (busy[1]),
    .clear_done (clear_done[1]),
    .fail       (fail[1]),
    .done       (done[1]),
    .bist_en    (bist_en[1]),
    .bist_men   (bist_men[1]),
    .bist_wen   (bist_wen[1]),
    .bist_ren   (bist_ren[1]),
    .bist_addr  (bist_addr[1]),
    .bist_din   (bist_din[1]),
    .bist_bm    (bist_bm[1]),
    .rd_data    (rd_data)
  );

  // ==========================================================================
  // Start
  // ==========================================================================
  // Both controllers start in reset, and registers without a reset start
  // equal, as from one power-up.
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (!rst_n);
      assume (reference.expect_one == gated.expect_one);
      assume (reference.check_pair == gated.check_pair);
      assume (reference.u_fail_gate.u_cell.open == gated.u_fail_gate.u_cell.open);
    end
  end

  // ==========================================================================
  // Properties
  // ==========================================================================
  // Outputs agree in every step. The register and latch equalities, and the
  // empty check pipeline around IDLE, are there for the induction step.
  always_comb begin
    assert (busy[0] == busy[1]);
    assert (clear_done[0] == clear_done[1]);
    assert (fail[0] == fail[1]);
    assert (done[0] == done[1]);
    assert (bist_en[0] == bist_en[1]);
    assert (bist_men[0] == bist_men[1]);
    assert (bist_wen[0] == bist_wen[1]);
    assert (bist_ren[0] == bist_ren[1]);
    assert (bist_addr[0] == bist_addr[1]);
    assert (bist_din[0] == bist_din[1]);
    assert (bist_bm[0] == bist_bm[1]);

    assert (reference.phase == gated.phase);
    assert (reference.clearing == gated.clearing);
    assert (reference.pair == gated.pair);
    assert (reference.element == gated.element);
    assert (reference.address == gated.address);
    assert (reference.second == gated.second);
    assert (reference.check == gated.check);
    assert (reference.u_fail_gate.u_cell.open == gated.u_fail_gate.u_cell.open);
    if (reference.phase == 3'b000 || reference.phase == 3'b100) begin
      assert (reference.check == '0);
    end
    if (reference.phase == 3'b001) begin
      assert (reference.check[0] == 1'b0);
    end
    for (int stage = 0; stage < 2; stage++) begin
      if (reference.check[stage]) begin
        assert (reference.expect_one[stage] == gated.expect_one[stage]);
        assert (reference.check_pair[stage] == gated.check_pair[stage]);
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
