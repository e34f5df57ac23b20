// ============================================================================
// egress.sv
// Result FIFO, output register and frame counter
// ============================================================================

module egress
  import serow_pkg::*;
#(
  parameter  int BINS    = 1024,
  localparam int RANGE_W = $clog2(BINS) + $clog2(HYPOTHESES)
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [FRAME_W-1:0]          frame_number,

  // Result fields from the pairing unit: empty, confidence, range, amplitude
  input  logic                        push_valid,
  input  logic [RANGE_W+FIR_W+1:0]    push_data,

  // Saturated counts seen by the frame scan, by macropixel
  input  logic                        scan_start,
  input  logic [MACROPIXELS-1:0]      saturated,

  // East port
  output logic                        res_valid,
  output logic [63:0]                 res_data,
  input  logic                        res_ready,

  // Frame status
  output logic                        fifo_empty,
  output logic                        frame_done,
  output logic [FRAME_W-1:0]          frames
);

  localparam int DEPTH     = MACROPIXELS * RETURNS;
  localparam int POINTER_W = $clog2(DEPTH);
  localparam int FIELDS_W  = RANGE_W + FIR_W + 2;

  // Bits between the saturated flag and the range, zero
  localparam int RESERVED_W = RES_SAT_BIT - RES_RANGE_LSB - RANGE_W;

  // ==========================================================================
  // FIFO
  // ==========================================================================
  // A frame writes exactly eight words, and its scan starts only when the FIFO
  // is empty. Entry k therefore always holds word k of one frame, which gives
  // the word's macropixel and index, and one frame number serves all entries.
  logic [DEPTH-1:0][FIELDS_W-1:0] entry;
  logic [DEPTH-1:0]               entry_clk;
  logic [FRAME_W-1:0]             entry_frame;
  logic [POINTER_W:0]             write_pointer;
  logic [POINTER_W:0]             read_pointer;
  logic                           take;
  logic                           out_valid;

  assign fifo_empty = write_pointer == read_pointer;
  assign take       = !fifo_empty && (!out_valid || res_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (push_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (take) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (push_valid && write_pointer[POINTER_W-1:0] == POINTER_W'(index)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[index])
    );

    logic [FIELDS_W-1:0] stored;

    always_ff @(posedge entry_clk[index]) begin
      stored <= push_data;
    end

    assign entry[index] = stored;
  end

  logic frame_clk;

  clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (push_valid),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    entry_frame <= frame_number;
  end

  // ==========================================================================
  // Saturation flags
  // ==========================================================================
  // The flags are cleared when a scan starts, which waits for an empty FIFO.
  // The output register can still hold the last word of the previous frame
  // then, so the bit is registered with the word when it is taken.
  logic [MACROPIXELS-1:0] saturated_flag;
  logic [1:0]             take_macropixel;
  logic                   take_empty;
  logic                   out_saturated;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      saturated_flag <= '0;
    end else if (scan_start) begin
      saturated_flag <= '0;
    end else begin
      saturated_flag <= saturated_flag | saturated;
    end
  end

  assign take_macropixel = 2'(read_pointer[POINTER_W-1:0] / POINTER_W'(RETURNS));
  assign take_empty      = entry[read_pointer[POINTER_W-1:0]][FIELDS_W-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_saturated <= 1'b0;
    end else if (take) begin
      out_saturated <= saturated_flag[take_macropixel] && !take_empty;
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================
  // The reserved bits above the range are tied to zero rather than registered.
  logic [FRAME_W-1:0]   out_frame;
  logic [POINTER_W-1:0] out_word;
  logic [FIELDS_W-1:0]  out_fields;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (take) begin
      out_valid <= 1'b1;
    end else if (res_ready) begin
      out_valid <= 1'b0;
    end
  end

  // The synchronized reset also gates the pin, so that its fall at a reset is
  // a clocked path that the output budget times, unlike the register's clear.
  assign res_valid = out_valid & rst_n;

  logic out_clk;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_frame  <= entry_frame;
    out_word   <= read_pointer[POINTER_W-1:0];
    out_fields <= entry[read_pointer[POINTER_W-1:0]];
  end

  assign res_data = {out_frame, out_word, out_fields[FIELDS_W-1 -: 3], out_saturated, RESERVED_W'(0), out_fields[FIELDS_W-4:0]};

  // ==========================================================================
  // Frame counter
  // ==========================================================================
  logic last_word;

  assign last_word = push_valid && write_pointer[POINTER_W-1:0] == POINTER_W'(DEPTH - 1);

  logic count_clk;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (last_word),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_done <= 1'b0;
    end else begin
      frame_done <= last_word;
    end
  end

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      frames <= '0;
    end else begin
      frames <= frames + 1'b1;
    end
  end

  // ==========================================================================
  // Rules
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else if (rst_n) begin
      frame_overlap: assert (!(push_valid && write_pointer[POINTER_W-1:0] == '0 && !fifo_empty));
      fifo_overflow: assert (!(push_valid && write_pointer == {~read_pointer[POINTER_W], read_pointer[POINTER_W-1:0]}));
    end
  end

endmodule
