// ============================================================================
// xprop_tb.sv
// Control outputs known after reset, from an unknown start
// ============================================================================

`timescale 1ns/1ps

module xprop_tb;

  localparam real CORE_PERIOD  = 6.666;
  localparam real RING_PERIOD  = 40.0;
  localparam int  RESET_CYCLES = 8;
  localparam int  RING_RESET_EDGES = 5;
  localparam int  RUN_CYCLES   = 2000;

  // The reset synchronizer takes two edges and the output register one more
  localparam int  ACTED_EDGES  = 3;

  logic        core_clk   = 1'b0;
  logic        ring_clk   = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  wire         ev_ready;
  wire         res_valid;
  wire  [63:0] res_data;
  wire         ring_out_valid;
  wire         ring_out_first;
  wire  [7:0]  ring_out_data;
  wire  [7:0]  scan_out;

  `LEVEL_TOP dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ev_valid       (1'b0),
    .ev_data        (32'd0),
    .ev_ready       (ev_ready),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .res_ready      (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_first  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_first (ring_out_first),
    .ring_out_data  (ring_out_data),
    .test_clk       (1'b0),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #3.1;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // --------------------------------------------------------------------------
  // Checks at each rising edge
  // --------------------------------------------------------------------------
  int core_edges = 0;
  int ring_edges = 0;
  int core_checked = 0;
  int ring_checked = 0;
  int errors = 0;

  task automatic check(string name, logic value, int edge_index);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 8)
        $display("check_xprop: %s is %b at edge %0d of its clock, %0t", name, value, edge_index, $realtime);
    end
  endtask

  always @(posedge core_clk) begin
    if (core_edges >= ACTED_EDGES) begin
      check("ev_ready", ev_ready, core_edges);
      check("res_valid", res_valid, core_edges);
      core_checked++;
    end
    core_edges++;
  end

  always @(posedge ring_clk) begin
    if (ring_edges >= ACTED_EDGES) begin
      check("ring_out_valid", ring_out_valid, ring_edges);
      check("ring_out_first", ring_out_first, ring_edges);
      ring_checked++;
    end
    ring_edges++;
  end

  // --------------------------------------------------------------------------
  // Resets from time zero, then the clear after reset
  // --------------------------------------------------------------------------
  // Both resets stay low together for more than four ring cycles, the
  // power-up sequence that clears the applied copy's valid flag. A shorter
  // overlap leaves that flag unknown on the netlist.
  initial begin
    wait (core_edges >= RESET_CYCLES && ring_edges >= RING_RESET_EDGES);
    #1.0 core_rst_n = 1'b1;
    wait (ring_edges >= RING_RESET_EDGES + 1);
    #1.0 ring_rst_n = 1'b1;
    wait (core_edges == RESET_CYCLES + RUN_CYCLES);
    #1.0;

    if (errors == 0)
      $display("check_xprop: PASS control outputs known over %0d core and %0d ring edges after reset acted",
               core_checked, ring_checked);
    else begin
      $display("check_xprop: FAIL %0d unknown samples of the control outputs", errors);
      $error("control outputs unknown after reset");
    end
    $finish;
  end
endmodule
