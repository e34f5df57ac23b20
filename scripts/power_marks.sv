// ============================================================================
// power_marks.sv
// Start times of the clear, scan and BIST in a bench run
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
    if (!clear_seen && bench.dut.u_mbist_ctrl.phase == PHASE_RUN && bench.dut.u_mbist_ctrl.clearing) begin
      clear_seen = 1;
      $display("MARK clear_ns %0d", longint'($realtime));
    end
    if (!bist_seen && bench.dut.u_mbist_ctrl.phase == PHASE_RUN && !bench.dut.u_mbist_ctrl.clearing) begin
      bist_seen = 1;
      $display("MARK bist_ns %0d", longint'($realtime));
    end
    if (!scan_seen && bench.dut.u_scan_seq.scanning) begin
      scan_seen = 1;
      $display("MARK scan_ns %0d", longint'($realtime));
    end
  end
endmodule
