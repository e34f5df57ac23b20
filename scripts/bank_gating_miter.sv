// ============================================================================
// bank_gating_miter.sv
// Gated histogram bank against the ungated bank
// ============================================================================

module bank_gating_miter
  import serow_pkg::*;
#(
  parameter  int BINS   = 1024,
  localparam int BIN_W  = $clog2(BINS),
  localparam int WORD_W = BIN_W - 2
) (
  input logic               clk,
  input logic               rst_n,
  input logic               scan_en,
  input logic               test_mode,
  input logic               push,
  input logic [BIN_W-1:0]   push_bin,
  input logic               scan_rd,
  input logic               scan_wr,
  input logic [WORD_W-1:0]  scan_addr,
  input logic               bist_en,
  input logic               bist_men,
  input logic               bist_wen,
  input logic               bist_ren,
  input logic [WORD_W-1:0]  bist_addr,
  input logic [63:0]        bist_din,
  input logic [63:0]        bist_bm,
  input logic [63:0]        macro_word
);

  // ==========================================================================
  // Both banks on the same inputs
  // ==========================================================================
  logic        full    [2];
  logic        idle    [2];
  logic [63:0] rd_data [2];

  hist_bank_ungated #(.BINS(BINS)) reference (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .push      (push),
    .push_bin  (push_bin),
    .full      (full[0]),
    .idle      (idle[0]),
    .scan_rd   (scan_rd),
    .scan_wr   (scan_wr),
    .scan_addr (scan_addr),
    .rd_data   (rd_data[0]),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   (bist_bm)
  );

  hist_bank #(.BINS(BINS)) gated (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .push      (push),
    .push_bin  (push_bin),
    .full      (full[1]),
    .idle      (idle[1]),
    .scan_rd   (scan_rd),
    .scan_wr   (scan_wr),
    .scan_addr (scan_addr),
    .rd_data   (rd_data[1]),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   (bist_bm)
  );

  // ==========================================================================
  // Start
  // ==========================================================================
  // Both banks start in reset, and registers without a reset start equal, as
  // from one power-up.
  logic start = 1'b1;

  always_ff @(posedge clk) begin
    start <= 1'b0;
  end

  always_comb begin
    if (start) begin
      assume (!rst_n);
      assume (reference.queue_bin == gated.queue_bin);
      assume (reference.read_bin == gated.read_bin);
      assume (reference.wait_bin == gated.wait_bin);
      assume (reference.write_bin == gated.write_bin);
      assume (reference.forward_count == gated.forward_count);
      assume (reference.forward_mask == gated.forward_mask);
      assume (rd_data[0] == rd_data[1]);
      assume (reference.u_event_gate.u_cell.open == gated.u_event_gate.u_cell.open);
      assume (reference.u_data_gate.u_cell.open == gated.u_data_gate.u_cell.open);
    end
  end

  // ==========================================================================
  // Inputs
  // ==========================================================================
  // The bank's own rules on its inputs
  always_comb begin
    assume (!(push && full[0]));
    assume (!((scan_rd || scan_wr) && !idle[0]));
    assume (!(bist_en && (!idle[0] || scan_rd || scan_wr)));
  end

  // ==========================================================================
  // Properties
  // ==========================================================================
  // Outputs and macro pins agree in every step. The register, latch and live
  // data equalities are there for the induction step.
  always_comb begin
    assert (full[0] == full[1]);
    assert (idle[0] == idle[1]);
    assert (rd_data[0] == rd_data[1]);
    assert (reference.u_sram.men == gated.u_sram.men);
    assert (reference.u_sram.wen == gated.u_sram.wen);
    assert (reference.u_sram.ren == gated.u_sram.ren);
    assert (reference.u_sram.addr == gated.u_sram.addr);
    assert (reference.u_sram.din == gated.u_sram.din);
    assert (reference.u_sram.bm == gated.u_sram.bm);
    assert (reference.u_sram.bist_en == gated.u_sram.bist_en);
    assert (reference.u_sram.bist_men == gated.u_sram.bist_men);
    assert (reference.u_sram.bist_wen == gated.u_sram.bist_wen);
    assert (reference.u_sram.bist_ren == gated.u_sram.bist_ren);
    assert (reference.u_sram.bist_addr == gated.u_sram.bist_addr);
    assert (reference.u_sram.bist_din == gated.u_sram.bist_din);
    assert (reference.u_sram.bist_bm == gated.u_sram.bist_bm);

    assert (reference.queue_head == gated.queue_head);
    assert (reference.queue_count == gated.queue_count);
    assert (reference.read_valid == gated.read_valid);
    assert (reference.wait_valid == gated.wait_valid);
    assert (reference.write_valid == gated.write_valid);
    assert (reference.write_data_valid == gated.write_data_valid);
    assert (reference.write_mask == gated.write_mask);
    assert (reference.forward_mask == gated.forward_mask);
    assert (reference.read_done == gated.read_done);
    assert (reference.u_event_gate.u_cell.open == gated.u_event_gate.u_cell.open);
    assert (reference.u_data_gate.u_cell.open == gated.u_data_gate.u_cell.open);
    for (int entry = 0; entry < 4; entry++) begin
      if (3'(2'(entry - reference.queue_head)) < reference.queue_count) begin
        assert (reference.queue_bin[entry] == gated.queue_bin[entry]);
      end
    end
    if (reference.read_valid) begin
      assert (reference.read_bin == gated.read_bin);
    end
    if (reference.wait_valid) begin
      assert (reference.wait_bin == gated.wait_bin);
    end
    if (reference.write_valid) begin
      assert (reference.write_bin == gated.write_bin);
    end
    if (reference.forward_mask != '0) begin
      assert (reference.forward_count == gated.forward_count);
    end

    // The copies that drive the macro's A_DIN and A_BM match the write stage
    assert (gated.write_data_valid == gated.write_valid);
    for (int slot = 0; slot < 4; slot++) begin
      assert (gated.write_mask[slot] == (!gated.write_valid || gated.write_bin[1:0] == 2'(slot)));
    end
  end

endmodule

// Macro for the proof: both macros read the same free word in every step,
// whatever was written
module sram_bank #(
  parameter  int WORDS  = 256,
  localparam int ADDR_W = $clog2(WORDS)
) (
  input  logic              clk,
  input  logic              men,
  input  logic              wen,
  input  logic              ren,
  input  logic [ADDR_W-1:0] addr,
  input  logic [63:0]       din,
  input  logic [63:0]       bm,
  output logic [63:0]       dout,
  input  logic              bist_en,
  input  logic              bist_men,
  input  logic              bist_wen,
  input  logic              bist_ren,
  input  logic [ADDR_W-1:0] bist_addr,
  input  logic [63:0]       bist_din,
  input  logic [63:0]       bist_bm
);

  assign dout = bank_gating_miter.macro_word;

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
