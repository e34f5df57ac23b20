// ============================================================================
// scan_tb.sv
// Scan shift through every chain of the netlist
// ============================================================================

`timescale 1ns/1ps

module scan_tb;
  import scan_chain_lengths::*;

  localparam real PERIOD  = 50.0;
  localparam int  CHAINS  = 8;
  localparam int  COMPARE = 256;

  logic        test_clk  = 1'b0;
  logic        test_mode = 1'b1;
  logic        scan_en   = 1'b1;
  logic [7:0]  scan_in   = '0;
  wire  [7:0]  scan_out;
  wire         ev_ready;
  wire         res_valid;
  wire  [63:0] res_data;
  wire         ring_out_valid;
  wire         ring_out_first;
  wire  [7:0]  ring_out_data;

  `LEVEL_TOP dut (
    .core_clk       (1'b0),
    .core_rst_n     (1'b1),
    .ev_valid       (1'b0),
    .ev_data        (32'd0),
    .ev_ready       (ev_ready),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .res_ready      (1'b0),
    .ring_clk       (1'b0),
    .ring_rst_n     (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_first  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_first (ring_out_first),
    .ring_out_data  (ring_out_data),
    .test_clk       (test_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------
  // Bit k of a chain enters before edge k and is expected at scan_out before
  // edge k + LENGTH. Inputs change at the falling edge, outputs are read just
  // before the rising one.
  logic [CHAINS-1:0] sent [$];
  int longest;
  int errors;
  int compared;

  initial begin
    longest = 0;
    foreach (LENGTH[i])
      if (LENGTH[i] > longest)
        longest = LENGTH[i];
    errors = 0;
    compared = 0;

    for (int edge_index = 0; edge_index < longest + COMPARE; edge_index++) begin
      logic [CHAINS-1:0] bits;
      bits = CHAINS'($urandom);
      scan_in = bits;
      sent.push_back(bits);

      #(PERIOD / 2.0 - 1.0);
      for (int i = 0; i < CHAINS; i++) begin
        if (edge_index < LENGTH[i])
          continue;
        compared++;
        if (scan_out[i] !== (sent[edge_index - LENGTH[i]][i] ^ INVERT[i])) begin
          errors++;
          if (errors <= 8)
            $display("check_scan: chain %0d edge %0d: scan_out %b, expected %b", i, edge_index, scan_out[i],
                     sent[edge_index - LENGTH[i]][i] ^ INVERT[i]);
        end
      end
      #1.0 test_clk = 1'b1;
      #(PERIOD / 2.0) test_clk = 1'b0;
    end

    if (errors == 0)
      $display("check_scan: PASS %0d chains of %0d to %0d flops, %0d bits compared", CHAINS,
               LENGTH.min()[0], longest, compared);
    else begin
      $display("check_scan: FAIL %0d of %0d bits wrong", errors, compared);
      $error("scan shift failed");
    end
    $finish;
  end
endmodule
