// ============================================================================
// mbist_ctrl.sv
// Bank clear and March C- memory test
// ============================================================================

module mbist_ctrl
  import serow_pkg::*;
#(
  parameter  int BINS   = 1024,
  localparam int WORD_W = $clog2(BINS) - 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Control and result
  input  logic                   start,
  output logic                   busy,
  output logic                   clear_done,
  output logic [BANKS-1:0]       fail,
  output logic                   done,

  // BIST ports of the banks
  output logic                   bist_en,
  output logic [BANKS-1:0]       bist_men,
  output logic                   bist_wen,
  output logic                   bist_ren,
  output logic [WORD_W-1:0]      bist_addr,
  output logic [63:0]            bist_din,
  output logic [63:0]            bist_bm,
  input  logic [BANKS-1:0][63:0] rd_data
);

  localparam int PAIRS         = BANKS / 2;
  localparam int LAST_ELEMENT  = 5;
  localparam int CHECK_STAGES  = 2;

  // bist_en is bit 2 of the phase, so that it comes from one register. The
  // macro allows no access in the cycle after bist_en changes, or in the
  // cycle before, which ENTER and FLUSH provide.
  typedef enum logic [2:0] {
    IDLE  = 3'b000,
    LEAVE = 3'b001,
    ENTER = 3'b100,
    RUN   = 3'b101,
    FLUSH = 3'b110
  } phase_t;

  phase_t            phase;
  logic              clearing;
  logic [2:0]        pair;
  logic [2:0]        element;
  logic [WORD_W-1:0] address;
  logic              second;

  // ==========================================================================
  // March C- elements
  // ==========================================================================

  // 0: up w0, 1: up r0 w1, 2: up r1 w0, 3: down r0 w1, 4: down r1 w0, 5: up r0.
  // The clear after reset runs element 0 alone.
  logic has_read;
  logic has_write;
  logic descending;
  logic read_value;
  logic write_value;
  logic op_read;
  logic address_last;
  logic element_last;
  logic pair_last;
  logic op_last;

  assign has_read    = (element != 3'd0);
  assign has_write   = (element != 3'(LAST_ELEMENT));
  assign descending  = (element == 3'd3) | (element == 3'd4);
  assign read_value  = (element == 3'd2) | (element == 3'd4);
  assign write_value = (element == 3'd1) | (element == 3'd3);
  assign op_read     = has_read & ~second;

  assign address_last = descending ? (address == '0) : (address == '1);
  assign element_last = clearing | (element == 3'(LAST_ELEMENT));
  assign pair_last    = (pair == 3'(PAIRS - 1));
  assign op_last      = ~(has_read & has_write) | second;

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  // Every register but the flags holds while the controller is idle without
  // a start. The check pipeline is empty by then, because FLUSH and LEAVE
  // follow the last read. The gate also opens in reset, because a reset held
  // low from power-up has no falling edge, and simulation then applies it
  // only at a clock edge.
  logic state_clk;

  // State gate at 2,048 bins only, since every serow_rue layout with it overflowed global routing
  if (BINS == 2048) begin : g_state_gate
    clock_gate u_state_gate (
      .clk         (clk),
      .enable      (busy | start | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (state_clk)
    );
  end else begin : g_state_ungated
    assign state_clk = clk;
  end

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase      <= ENTER;
      clearing   <= 1'b1;
      clear_done <= 1'b0;
      done       <= 1'b0;
      pair       <= '0;
      element    <= '0;
      address    <= '0;
      second     <= 1'b0;
    end else begin
      if (phase == IDLE && start) begin
        phase <= ENTER;
        done  <= 1'b0;
      end
      if (phase == ENTER) begin
        phase <= RUN;
      end
      if (phase == RUN) begin
        second <= has_read & has_write & ~second;
        if (op_last) begin
          address <= descending ? address - WORD_W'(1) : address + WORD_W'(1);
          if (address_last) begin
            element <= element + 3'd1;
            address <= (element == 3'd2 || element == 3'd3) ? '1 : '0;
            if (element_last) begin
              element <= '0;
              address <= '0;
              pair    <= pair + 3'd1;
              if (pair_last) begin
                pair  <= '0;
                phase <= FLUSH;
              end
            end
          end
        end
      end
      if (phase == FLUSH) begin
        phase <= LEAVE;
      end
      if (phase == LEAVE) begin
        phase      <= IDLE;
        clearing   <= 1'b0;
        clear_done <= 1'b1;
        done       <= ~clearing;
      end
    end
  end

  assign busy = (phase != IDLE);

  // ==========================================================================
  // BIST ports
  // ==========================================================================

  assign bist_en   = phase[2];
  assign bist_ren  = (phase == RUN) & op_read;
  assign bist_wen  = (phase == RUN) & ~op_read;
  assign bist_addr = address;
  assign bist_din  = {64{write_value}};
  assign bist_bm   = '1;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bist_men[bank] = (phase == RUN) & (pair == 3'(bank / 2));
    end
  end

  // ==========================================================================
  // Read check
  // ==========================================================================

  // A read taken at edge E is in rd_data from E + 1 and checked at E + 2
  logic [CHECK_STAGES-1:0]      check;
  logic [CHECK_STAGES-1:0]      expect_one;
  logic [CHECK_STAGES-1:0][2:0] check_pair;
  logic [BANKS-1:0]             mismatch;

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      check <= '0;
    end else begin
      check <= {check[0], bist_ren};
    end
  end

  always_ff @(posedge state_clk) begin
    expect_one <= {expect_one[0], read_value};
    check_pair <= {check_pair[0], pair};
  end

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      mismatch[bank] = check[1] & (check_pair[1] == 3'(bank / 2)) & (expect_one[1] ? ~&rd_data[bank] : |rd_data[bank]);
    end
  end

  // The flags change only when a read is checked or a test starts.
  logic fail_clk;

  clock_gate u_fail_gate (
    .clk         (clk),
    .enable      (check[1] || (phase == IDLE && start)),
    .test_enable (scan_en),
    .gated_clk   (fail_clk)
  );

  always_ff @(posedge fail_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= '0;
    end else begin
      if (phase == IDLE && start) begin
        fail <= '0;
      end else begin
        fail <= fail | mismatch;
      end
    end
  end

endmodule
