// ============================================================================
// sram_bank.sv
// Single-port 64-bit SRAM macro wrapper
// ============================================================================

module sram_bank #(
  parameter  int WORDS  = 256,
  localparam int ADDR_W = $clog2(WORDS)
) (
  input  logic              clk,

  // Functional port
  input  logic              men,
  input  logic              wen,
  input  logic              ren,
  input  logic [ADDR_W-1:0] addr,
  input  logic [63:0]       din,
  input  logic [63:0]       bm,
  output logic [63:0]       dout,

  // BIST port
  input  logic              bist_en,
  input  logic              bist_men,
  input  logic              bist_wen,
  input  logic              bist_ren,
  input  logic [ADDR_W-1:0] bist_addr,
  input  logic [63:0]       bist_din,
  input  logic [63:0]       bist_bm
);

  // ==========================================================================
  // Macro choice
  // ==========================================================================
  // The macro is named by a define, not chosen in a generate block, because a
  // generate block would add a level to the instance path that the layout,
  // power and sign-off scripts name (u_sram.u_macro). The parameter must
  // agree with it.
`ifdef SEROW_SRAM_512X64
  localparam int MACRO_WORDS = 512;
`else
  localparam int MACRO_WORDS = 256;
`endif

  if (WORDS != MACRO_WORDS) begin : g_macro_mismatch
    $error("sram_bank: %0d words on a macro of %0d", WORDS, MACRO_WORDS);
  end

  // ==========================================================================
  // Macro
  // ==========================================================================
  // A_DLY is tied high, the setting the macro is characterised at
`ifdef SEROW_SRAM_512X64
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
`else
  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
`endif
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (bm),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   (bist_bm)
  );

endmodule
