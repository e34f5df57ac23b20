// ============================================================================
// capture_tb.sv
// Scan load, one capture and unload against the capture model
// ============================================================================

`timescale 1ns/1ps

module capture_tb;
  import capture_vectors::*;

  localparam real PERIOD  = 50.0;
  localparam int  INPUTS  = 56;
  localparam int  OUTPUTS = 84;

  logic        test_clk = 1'b0;
  logic        core_rst_n;
  logic        ev_valid;
  logic [31:0] ev_data;
  logic        res_ready;
  logic        ring_rst_n;
  logic        ring_in_valid;
  logic        ring_in_first;
  logic [7:0]  ring_in_data;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  wire         ev_ready;
  wire         res_valid;
  wire  [63:0] res_data;
  wire         ring_out_valid;
  wire         ring_out_first;
  wire  [7:0]  ring_out_data;
  wire  [7:0]  scan_out;

  `LEVEL_TOP dut (
    .core_clk       (1'b0),
    .core_rst_n     (core_rst_n),
    .ev_valid       (ev_valid),
    .ev_data        (ev_data),
    .ev_ready       (ev_ready),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .res_ready      (res_ready),
    .ring_clk       (1'b0),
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

  logic [INPUTS+OUTPUTS-1:0] vectors [VECTORS];
  wire  [OUTPUTS-1:0]        observed = {ev_ready, res_valid, res_data, ring_out_valid, ring_out_first,
                                         ring_out_data, scan_out};

  // --------------------------------------------------------------------------
  // One vector a cycle
  // --------------------------------------------------------------------------
  // Inputs change while test_clk is low, outputs are compared just before the
  // rising edge. A vector bit of x is not compared.
  int errors;
  int compared;

  initial begin
    $readmemb(FILE, vectors);
    errors = 0;
    compared = 0;

    for (int cycle = 0; cycle < VECTORS; cycle++) begin
      logic [OUTPUTS-1:0] expected;
      {core_rst_n, ev_valid, ev_data, res_ready, ring_rst_n, ring_in_valid, ring_in_first, ring_in_data,
       scan_en, test_mode, scan_in} = vectors[cycle][INPUTS+OUTPUTS-1:OUTPUTS];
      expected = vectors[cycle][OUTPUTS-1:0];

      #(PERIOD / 2.0 - 1.0);
      for (int i = 0; i < OUTPUTS; i++) begin
        if (expected[i] === 1'bx)
          continue;
        compared++;
        if (observed[i] !== expected[i]) begin
          errors++;
          if (errors <= 8)
            $display("capture_check: cycle %0d output bit %0d is %b, the model expects %b", cycle, OUTPUTS - 1 - i,
                     observed[i], expected[i]);
        end
      end
      #1.0 test_clk = 1'b1;
      #(PERIOD / 2.0) test_clk = 1'b0;
    end

    if (errors == 0 && compared == COMPARES)
      $display("capture_check: PASS %0d patterns, %0d bits compared", PATTERNS, compared);
    else begin
      $display("capture_check: FAIL %0d of %0d bits differ from the model (%0d expected)", errors, compared,
               COMPARES);
      $error("capture check failed");
    end
    $finish;
  end
endmodule
