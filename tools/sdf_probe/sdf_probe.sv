// ============================================================================
// sdf_probe.sv
// One register between two cells, annotated by hand
// ============================================================================

`timescale 1ns/1ps

module sdf_probe_top (
  input  wire clk,
  input  wire d,
  input  wire rst_n,
  output wire q,
  output wire y
);
  wire buffered;

  sg13g2_buf_1     u_buf (.A(d), .X(buffered));
  sg13g2_sdfrbpq_1 u_ff  (.CLK(clk), .D(buffered), .RESET_B(rst_n), .SCD(1'b0), .SCE(1'b0), .Q(q));
  sg13g2_inv_1     u_inv (.A(q), .Y(y));
endmodule

module sdf_probe;
  reg  clk   = 1'b0;
  reg  d     = 1'b0;
  reg  rst_n = 1'b0;
  wire q;
  wire y;

  sdf_probe_top dut (.clk(clk), .d(d), .rst_n(rst_n), .q(q), .y(y));

  always #5 clk = ~clk;

  always @(dut.u_ff.D) $display("sdf_probe: D %b at %0.3f", dut.u_ff.D, $realtime);
  always @(dut.u_ff.delayed_D) $display("sdf_probe: delayed_D %b at %0.3f", dut.u_ff.delayed_D, $realtime);
  always @(q) $display("sdf_probe: q %b at %0.3f", q, $realtime);
  always @(y) $display("sdf_probe: y %b at %0.3f", y, $realtime);

  // Edges at 15, 35 and 55 ns
  initial begin
    #12 rst_n = 1'b1;
    #1 d = 1'b1;

    // D reaches the register at 34.92 ns, 0.08 ns before the edge
    #(34.50 - $realtime) d = 1'b0;

    // Reset released 0.05 ns before the edge at 55 ns
    #(45.00 - $realtime) rst_n = 1'b0;
    #(54.95 - $realtime) rst_n = 1'b1;
    #20 $finish;
  end
endmodule
