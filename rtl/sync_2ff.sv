// ============================================================================
// sync_2ff.sv
// Two-flop synchronizer for asynchronous inputs
// ============================================================================

module sync_2ff #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] sync_first;
  logic [WIDTH-1:0] sync_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_first  <= '0;
      sync_second <= '0;
    end else begin
      sync_first  <= d;
      sync_second <= sync_first;
    end
  end

  assign q = sync_second;

endmodule
