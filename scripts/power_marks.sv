// ============================================================================
// power_marks.sv
// Start times of the power windows in a bench run
// ============================================================================

`timescale 1ns/1ps

module power_marks;

  serow_tb bench ();

  localparam logic [2:0] PHASE_RUN = 3'b101;

  bit clear_seen = 0;
  bit bist_seen  = 0;
  bit scan_seen  = 0;

  // Each start is printed once, at the first core edge that shows it
  always @(posedge bench.core_clk) begin
    if (!clear_seen && bench.`LEVEL_CORE.u_mbist_ctrl.phase == PHASE_RUN && bench.`LEVEL_CORE.u_mbist_ctrl.clearing) begin
      clear_seen = 1;
      $display("MARK clear_ns %0d", longint'($realtime));
    end
    if (!bist_seen && bench.`LEVEL_CORE.u_mbist_ctrl.phase == PHASE_RUN && !bench.`LEVEL_CORE.u_mbist_ctrl.clearing) begin
      bist_seen = 1;
      $display("MARK bist_ns %0d", longint'($realtime));
    end
    if (!scan_seen && bench.`LEVEL_CORE.u_scan_seq.scanning) begin
      scan_seen = 1;
      $display("MARK scan_ns %0d", longint'($realtime));
    end
  end

  // Busiest window of a run, the most events taken in busy_cycles cycles in a
  // row. Each cycle is counted at the bench's sample point, a quarter of a
  // nanosecond before the edge that takes the event.
  int unsigned busy_cycles = 0;
  bit          busy_taken [];
  real         busy_edge_ns [];
  int unsigned busy_count = 0;
  int unsigned busy_best = 0;
  longint      busy_seen = 0;
  real         busy_from_ns = -1.0;

  initial begin
    if ($value$plusargs("busy_cycles=%d", busy_cycles) && busy_cycles > 0) begin
      busy_taken   = new[busy_cycles];
      busy_edge_ns = new[busy_cycles];
    end
  end

  always @(bench.core_sample) begin
    if (busy_cycles > 0) begin
      int unsigned slot;
      bit          taken;
      slot = busy_seen % busy_cycles;
      taken = bench.ev_valid === 1'b1 && bench.ev_ready === 1'b1;
      busy_count = busy_count - busy_taken[slot] + taken;
      busy_taken[slot] = taken;
      busy_edge_ns[slot] = $realtime + 0.25;
      busy_seen++;
      if (busy_seen >= busy_cycles && busy_count > busy_best) begin
        busy_best = busy_count;
        busy_from_ns = busy_edge_ns[busy_seen % busy_cycles];
      end
    end
  end

  final begin
    if (busy_cycles > 0 && busy_best > 0) begin
      $display("MARK busy_ns %0d", longint'($floor(busy_from_ns)));
      $display("MARK busy_events %0d", busy_best);
    end
  end
endmodule
