// ============================================================================
// ring_node.sv
// Configuration ring stage, packet decode and master copy
// ============================================================================

module ring_node
  import serow_pkg::*;
#(
  parameter  int   BINS        = 1024,
  parameter  type  cfg_t       = logic,
  parameter  cfg_t CFG_DEFAULT = '0,
  localparam int   NBINS_W     = $clog2(BINS) + 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Ring
  input  logic        ring_in_valid,
  input  logic        ring_in_first,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_first,
  output logic [7:0]  ring_out_data,

  // Master copy and control strobes
  output cfg_t        master,
  output logic        apply_write,
  output logic        bist_write,

  // Ring-held state and status mirror
  input  logic        apply_pending,
  input  logic        bist_pending,
  input  logic        applied_valid,
  input  status_t     mirror,
  input  logic        mirror_core_ready
);

  // ==========================================================================
  // Packet position
  // ==========================================================================
  // byte_index is the index of the next byte of the open packet, and
  // INDEX_CLOSED once byte 5 has passed or before the first packet.
  localparam logic [2:0] INDEX_CLOSED = 3'd6;

  logic [2:0]  byte_index;
  logic        taken;
  logic        is_read;
  logic [7:0]  address;
  logic [23:0] data_shift;

  logic [3:0]  hop;
  logic [3:0]  command;
  logic        first_byte;
  logic        next_byte;
  logic        take;
  logic        read_byte;
  logic        write_strobe;
  logic [31:0] write_data;
  logic [31:0] read_value;

  assign hop        = ring_in_data[7:4];
  assign command    = ring_in_data[3:0];
  assign first_byte = ring_in_valid && ring_in_first;
  assign next_byte  = ring_in_valid && !ring_in_first && (byte_index != INDEX_CLOSED);
  assign take       = first_byte && (hop == 4'd0) && ((command == CMD_WRITE) || (command == CMD_READ));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_index <= INDEX_CLOSED;
      taken      <= 1'b0;
      is_read    <= 1'b0;
    end else if (first_byte) begin
      byte_index <= 3'd1;
      taken      <= take;
      is_read    <= (command == CMD_READ);
    end else if (next_byte) begin
      byte_index <= byte_index + 3'd1;
    end
  end

  // Register address
  always_ff @(posedge clk) begin
    if (next_byte && (byte_index == 3'd1)) begin
      address <= ring_in_data;
    end
  end

  // ==========================================================================
  // Data bytes
  // ==========================================================================
  // A read loads bytes 3 to 5 of the register value at byte 2, and a write
  // collects bytes 2 to 4 until byte 5 completes the word.
  assign read_byte    = next_byte && taken && is_read && (byte_index >= 3'd2);
  assign write_strobe = next_byte && taken && !is_read && (byte_index == 3'd5);
  assign write_data   = {data_shift, ring_in_data};

  logic shift_clk;

  clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (ring_in_valid),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    if (read_byte && (byte_index == 3'd2)) begin
      data_shift <= read_value[23:0];
    end else begin
      data_shift <= {data_shift[15:0], ring_in_data};
    end
  end

  // ==========================================================================
  // Ring output stage
  // ==========================================================================
  logic [7:0] out_data;
  logic       out_valid;

  always_comb begin
    out_data = ring_in_data;
    if (first_byte && (hop != 4'd0)) begin
      out_data = {hop - 4'd1, command};
    end else if (take) begin
      out_data = {4'd0, command | 4'h8};
    end else if (read_byte) begin
      out_data = (byte_index == 3'd2) ? read_value[31:24] : data_shift[23:16];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid      <= 1'b0;
      ring_out_first <= 1'b0;
      ring_out_data  <= 8'd0;
    end else begin
      out_valid      <= ring_in_valid;
      ring_out_first <= ring_in_first;
      ring_out_data  <= out_data;
    end
  end

  // The synchronized reset also gates the pin, so that its fall at a reset is
  // a clocked path that the output budget times, unlike the register's clear.
  assign ring_out_valid = out_valid & rst_n;

  // ==========================================================================
  // Master copy
  // ==========================================================================
  // Each writable register has its own clock gate, opened by byte 5 of a
  // write to its address.
  localparam int WRITABLE = 12;

  localparam logic [WRITABLE-1:0][7:0] WRITABLE_ADDR = {
    ADDR_MINSCORE, ADDR_HYP,     ADDR_TOL,
    ADDR_THRESH2,  ADDR_THRESH1, ADDR_THRESH0,
    ADDR_NBINS2,   ADDR_NBINS1,  ADDR_NBINS0,
    ADDR_DELAY,    ADDR_COEF_HI, ADDR_COEF_LO
  };

  // The gates are also open during reset, so that a simulation that starts
  // with the reset already low still loads the reset values on a clock edge.
  logic [WRITABLE-1:0] register_clk;

  for (genvar r = 0; r < WRITABLE; r++) begin : g_register_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      ((write_strobe && (address == WRITABLE_ADDR[r])) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (register_clk[r])
    );
  end

  logic [3:0][COEF_W-1:0] coef_low;
  logic [3:0][COEF_W-1:0] coef_high;
  logic [3:0]             delay;
  logic [NBINS_W-1:0]     nbins0;
  logic [NBINS_W-1:0]     nbins1;
  logic [NBINS_W-1:0]     nbins2;
  logic [THRESH_W-1:0]    thresh0;
  logic [THRESH_W-1:0]    thresh1;
  logic [THRESH_W-1:0]    thresh2;
  logic [7:0]             tol;
  logic [2:0]             hyp;
  logic [1:0]             min_score;

  always_ff @(posedge register_clk[0] or negedge rst_n) begin
    if (!rst_n) coef_low <= CFG_DEFAULT.coef[3:0];
    else        coef_low <= write_data;
  end

  always_ff @(posedge register_clk[1] or negedge rst_n) begin
    if (!rst_n) coef_high <= CFG_DEFAULT.coef[7:4];
    else        coef_high <= write_data;
  end

  always_ff @(posedge register_clk[2] or negedge rst_n) begin
    if (!rst_n) delay <= CFG_DEFAULT.delay;
    else        delay <= write_data[3:0];
  end

  always_ff @(posedge register_clk[3] or negedge rst_n) begin
    if (!rst_n) nbins0 <= CFG_DEFAULT.nbins[0];
    else        nbins0 <= write_data[NBINS_W-1:0];
  end

  always_ff @(posedge register_clk[4] or negedge rst_n) begin
    if (!rst_n) nbins1 <= CFG_DEFAULT.nbins[1];
    else        nbins1 <= write_data[NBINS_W-1:0];
  end

  always_ff @(posedge register_clk[5] or negedge rst_n) begin
    if (!rst_n) nbins2 <= CFG_DEFAULT.nbins[2];
    else        nbins2 <= write_data[NBINS_W-1:0];
  end

  always_ff @(posedge register_clk[6] or negedge rst_n) begin
    if (!rst_n) thresh0 <= CFG_DEFAULT.thresh[0];
    else        thresh0 <= write_data[THRESH_W-1:0];
  end

  always_ff @(posedge register_clk[7] or negedge rst_n) begin
    if (!rst_n) thresh1 <= CFG_DEFAULT.thresh[1];
    else        thresh1 <= write_data[THRESH_W-1:0];
  end

  always_ff @(posedge register_clk[8] or negedge rst_n) begin
    if (!rst_n) thresh2 <= CFG_DEFAULT.thresh[2];
    else        thresh2 <= write_data[THRESH_W-1:0];
  end

  always_ff @(posedge register_clk[9] or negedge rst_n) begin
    if (!rst_n) tol <= CFG_DEFAULT.tol;
    else        tol <= write_data[7:0];
  end

  always_ff @(posedge register_clk[10] or negedge rst_n) begin
    if (!rst_n) hyp <= CFG_DEFAULT.hyp;
    else        hyp <= write_data[2:0];
  end

  always_ff @(posedge register_clk[11] or negedge rst_n) begin
    if (!rst_n) min_score <= CFG_DEFAULT.min_score;
    else        min_score <= write_data[1:0];
  end

  assign master.coef      = {coef_high, coef_low};
  assign master.delay     = delay;
  assign master.nbins     = {nbins2, nbins1, nbins0};
  assign master.thresh    = {thresh2, thresh1, thresh0};
  assign master.tol       = tol;
  assign master.hyp       = hyp;
  assign master.min_score = min_score;

  // ==========================================================================
  // Control strobes and dropped requests
  // ==========================================================================
  logic       control_write;
  logic [7:0] applies_dropped;
  logic [7:0] bists_dropped;

  assign control_write = write_strobe && (address == ADDR_CONTROL);
  assign apply_write   = control_write && write_data[0];
  assign bist_write    = control_write && write_data[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      applies_dropped <= 8'd0;
    end else if (apply_write && apply_pending && (applies_dropped != 8'hFF)) begin
      applies_dropped <= applies_dropped + 8'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bists_dropped <= 8'd0;
    end else if (bist_write && bist_pending && (bists_dropped != 8'hFF)) begin
      bists_dropped <= bists_dropped + 8'd1;
    end
  end

  // ==========================================================================
  // Register read
  // ==========================================================================
  always_comb begin
    case (address)
      ADDR_COEF_LO:  read_value = coef_low;
      ADDR_COEF_HI:  read_value = coef_high;
      ADDR_DELAY:    read_value = {28'd0, delay};
      ADDR_NBINS0:   read_value = 32'(nbins0);
      ADDR_NBINS1:   read_value = 32'(nbins1);
      ADDR_NBINS2:   read_value = 32'(nbins2);
      ADDR_THRESH0:  read_value = {6'd0, thresh0};
      ADDR_THRESH1:  read_value = {6'd0, thresh1};
      ADDR_THRESH2:  read_value = {6'd0, thresh2};
      ADDR_TOL:      read_value = {24'd0, tol};
      ADDR_HYP:      read_value = {29'd0, hyp};
      ADDR_MINSCORE: read_value = {30'd0, min_score};
      ADDR_FRAMES:   read_value = {16'd0, mirror.frames};
      ADDR_DROPS_A:  read_value = {mirror.drop_kind, mirror.drop_bin, mirror.drop_period, mirror.drop_outside};
      ADDR_DROPS_B:  read_value = {bists_dropped, applies_dropped, mirror.drop_end, mirror.drop_start};
      ADDR_BIST:     read_value = {14'd0, mirror.bist_busy, mirror.bist_done, 4'd0, mirror.bist_fail};
      ADDR_STATE:    read_value = {28'd0, mirror_core_ready, applied_valid, bist_pending, apply_pending};
      default:       read_value = 32'd0;
    endcase
  end

endmodule
