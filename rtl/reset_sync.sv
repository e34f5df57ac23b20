// ============================================================================
// reset_sync.sv
// Reset synchronizer with test-mode bypass
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic sync_first;
  logic sync_second;

  // Both edges of the reset are taken on the clock, so the port handshakes and
  // the logic behind them drop on the same edge.
  always_ff @(posedge clk) begin
    sync_first  <= rst_n_in;
    sync_second <= sync_first;
  end

  assign rst_n_out = test_mode ? rst_n_in : sync_second;

endmodule
