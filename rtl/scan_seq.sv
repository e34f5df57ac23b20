// ============================================================================
// scan_seq.sv
// Frame scan timing and histogram-to-lane assignment
// ============================================================================

module scan_seq
  import serow_pkg::*;
#(
  parameter  int LANES   = 2,
  parameter  int BINS    = 1024,
  localparam int NBINS_W = $clog2(BINS) + 1,
  localparam int WORD_W  = $clog2(BINS) - 2
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic [PERIODS-1:0][NBINS_W-1:0]  nbins,
  input  logic                             frame_end,
  input  logic                             fifo_empty,
  input  logic [BANKS-1:0]                 bank_idle,
  output logic [BANKS-1:0]                 scan_rd,
  output logic [BANKS-1:0]                 scan_wr,
  output logic [BANKS-1:0][WORD_W-1:0]     scan_addr,
  output logic [LANES-1:0]                 lane_read,
  output logic [LANES-1:0]                 lane_wrap,
  output logic [LANES-1:0]                 lane_first,
  output logic [LANES-1:0][1:0]            lane_part,
  output logic [LANES-1:0][3:0]            lane_bank,
  output logic                             scan_busy,
  output logic                             scan_start
);

  // ==========================================================================
  // Schedule constants
  // ==========================================================================
  localparam int SLOTS       = BANKS / LANES;
  localparam int WRAP_WORDS  = 3;
  localparam int SLOT_CYCLES = 4 * (BINS / 4);

  // Position of the prepared access: slot, word and phase fields
  localparam int POSITION_W = 4 + WORD_W + 2;

  // Every access is prepared one cycle ahead of the edge at which the macro
  // samples it, so the wait count of the preparing cycle is the access edge
  // minus the frame-end edge minus two.
  localparam int START_COUNT = SCAN_START_DELAY - 2;

  // The read-ahead of the first slot takes the twelve edges before the
  // earliest start, T + 22 to T + 31, lane L in phase 2 + L as in a slot.
  localparam int AHEAD_COUNT = START_COUNT - 4 * WRAP_WORDS + 2;

  // The gated clocks give their last edge 24 edges after the last read, which
  // covers the filter, the peak pickers and the pairing unit. The tail starts
  // two edges after that read.
  localparam int TAIL_COUNT = 21;

  localparam logic [POSITION_W-1:0] LAST_POSITION = POSITION_W'(SLOTS * SLOT_CYCLES - 1);

  // ==========================================================================
  // Clock gate
  // ==========================================================================
  logic gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (frame_end | scan_busy),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ==========================================================================
  // Sequence state
  // ==========================================================================
  typedef enum logic [1:0] {
    IDLE,
    SETTLE,
    SCAN,
    TAIL
  } state_t;

  state_t                state;
  logic [4:0]            wait_count;
  logic [POSITION_W-1:0] position;
  logic                  start;
  logic                  scanning;
  logic                  last_position;

  // Position of the prepared access, edge minus S: slot, word, phase
  logic [3:0]        slot;
  logic [WORD_W-1:0] word;
  logic [1:0]        phase;

  assign slot  = position[POSITION_W-1 -: 4];
  assign word  = position[WORD_W+1:2];
  assign phase = position[1:0];

  assign start         = state == SETTLE && wait_count == 5'(START_COUNT) && fifo_empty;
  assign scanning      = start || state == SCAN;
  assign last_position = position == LAST_POSITION;
  assign scan_busy     = state != IDLE;
  assign scan_start    = start;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      wait_count <= '0;
    end else begin
      unique case (state)
        IDLE: begin
          if (frame_end) begin
            state      <= SETTLE;
            wait_count <= 5'd1;
          end
        end
        SETTLE: begin
          if (start) begin
            state <= SCAN;
          end else if (wait_count != 5'(START_COUNT)) begin
            wait_count <= wait_count + 5'd1;
          end
        end
        SCAN: begin
          if (last_position) begin
            state      <= TAIL;
            wait_count <= '0;
          end
        end
        TAIL: begin
          if (frame_end) begin
            state      <= SETTLE;
            wait_count <= 5'd1;
          end else if (wait_count == 5'(TAIL_COUNT)) begin
            state <= IDLE;
          end else begin
            wait_count <= wait_count + 5'd1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
    end else if (scanning) begin
      if (last_position) begin
        position <= '0;
      end else begin
        position <= position + POSITION_W'(1);
      end
    end
  end

  // ==========================================================================
  // Access decode
  // ==========================================================================
  logic [4:0]                   ahead_offset;
  logic                         settle_ahead;
  logic [LANES-1:0][WORD_W-1:0] scan_addr_lane;

  assign ahead_offset = wait_count - 5'(AHEAD_COUNT);
  assign settle_ahead = state == SETTLE && wait_count >= 5'(AHEAD_COUNT) && ahead_offset < 5'(4 * WRAP_WORDS);

  logic [BANKS-1:0]             read_next;
  logic [BANKS-1:0]             write_next;
  logic [LANES-1:0][WORD_W-1:0] address_next;
  logic [LANES-1:0]             read_tag_next;
  logic [LANES-1:0]             wrap_tag_next;
  logic [LANES-1:0]             first_tag_next;
  logic [LANES-1:0][1:0]        part_tag_next;
  logic [LANES-1:0][3:0]        bank_tag_next;
  logic [LANES-1:0]             prescan_ahead;

  always_comb begin
    read_next      = '0;
    write_next     = '0;
    address_next   = scan_addr_lane;
    read_tag_next  = '0;
    wrap_tag_next  = '0;
    first_tag_next = '0;
    part_tag_next  = '0;
    bank_tag_next  = lane_bank;
    prescan_ahead  = '0;

    for (int lane = 0; lane < LANES; lane++) begin
      logic [3:0] current_bank;
      logic [3:0] next_bank;
      logic       slot_ahead;

      current_bank = 4'(slot * 4'(LANES) + 4'(lane));
      next_bank    = 4'(current_bank + 4'(LANES));

      // Scan read of the word, then its clear
      if (scanning && phase == 2'd0) begin
        read_next[current_bank] = 1'b1;
        address_next[lane]      = word;
        read_tag_next[lane]     = 1'b1;
        first_tag_next[lane]    = word == '0;
        bank_tag_next[lane]     = current_bank;
      end
      if (scanning && phase == 2'd1) begin
        write_next[current_bank] = 1'b1;
        address_next[lane]       = word;
      end

      // Read-ahead of the next histogram during this slot
      slot_ahead = scanning && phase == 2'(2 + lane) && word < WORD_W'(WRAP_WORDS) && slot != 4'(SLOTS - 1);
      if (slot_ahead) begin
        read_next[next_bank] = 1'b1;
        address_next[lane]   = wrap_address(next_bank, word[1:0]);
        read_tag_next[lane]  = 1'b1;
        wrap_tag_next[lane]  = 1'b1;
        part_tag_next[lane]  = word[1:0];
        bank_tag_next[lane]  = next_bank;
      end

      // Read-ahead of the first slot, after the drain of the bank queues
      prescan_ahead[lane] = settle_ahead && ahead_offset[1:0] == 2'(lane);
      if (prescan_ahead[lane]) begin
        read_next[lane]     = 1'b1;
        address_next[lane]  = wrap_address(4'(lane), ahead_offset[3:2]);
        read_tag_next[lane] = 1'b1;
        wrap_tag_next[lane] = 1'b1;
        part_tag_next[lane] = ahead_offset[3:2];
        bank_tag_next[lane] = 4'(lane);
      end
    end
  end

  // Word j of the three that hold bins N-7 to N-1 of a histogram
  function automatic logic [WORD_W-1:0] wrap_address(input logic [3:0] bank, input logic [1:0] part);
    logic [WORD_W-1:0] last_word;
    last_word = WORD_W'((nbins[bank % 4'(PERIODS)] - NBINS_W'(1)) >> 2);
    return last_word + WORD_W'(part) - WORD_W'(WRAP_WORDS - 1);
  endfunction

  // ==========================================================================
  // Access registers
  // ==========================================================================
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_rd        <= '0;
      scan_wr        <= '0;
      scan_addr_lane <= '0;
      lane_read      <= '0;
    end else begin
      scan_rd        <= read_next;
      scan_wr        <= write_next;
      scan_addr_lane <= address_next;
      lane_read      <= read_tag_next;
    end
  end

  always_ff @(posedge gated_clk) begin
    lane_wrap  <= wrap_tag_next;
    lane_first <= first_tag_next;
    lane_part  <= part_tag_next;
    lane_bank  <= bank_tag_next;
  end

  // Every bank of a lane takes that lane's address register
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      scan_addr[bank] = scan_addr_lane[bank % LANES];
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else if (rst_n) begin
      // The bank queues must have drained before the first read-ahead.
      assert (!(|prescan_ahead) || &bank_idle)
        else $error("bank busy at the first-slot read-ahead");

      // A frame end can arrive only between scans.
      assert (!frame_end || state == IDLE || state == TAIL)
        else $error("frame end during a scan");
    end
  end

endmodule
