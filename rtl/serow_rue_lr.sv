// ============================================================================
// serow_rue_lr.sv
// Long-range slice, 2,048 bins a period, top level
// ============================================================================

module serow_rue_lr (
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
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  serow_rue #(
    .BINS (2048)
  ) u_core (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ev_valid       (ev_valid),
    .ev_data        (ev_data),
    .ev_ready       (ev_ready),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .res_ready      (res_ready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_first  (ring_in_first),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_first (ring_out_first),
    .ring_out_data  (ring_out_data),
    .test_clk       (test_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

endmodule
