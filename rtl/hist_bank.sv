// ============================================================================
// hist_bank.sv
// Histogram bank with read-modify-write and scan port
// ============================================================================

module hist_bank
  import serow_pkg::*;
#(
  parameter  int BINS   = 1024,
  localparam int BIN_W  = $clog2(BINS),
  localparam int WORD_W = BIN_W - 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               test_mode,

  // Events from ingress
  input  logic               push,
  input  logic [BIN_W-1:0]   push_bin,
  output logic               full,
  output logic               idle,

  // Frame scan
  input  logic               scan_rd,
  input  logic               scan_wr,
  input  logic [WORD_W-1:0]  scan_addr,
  output logic [63:0]        rd_data,

  // Memory BIST
  input  logic               bist_en,
  input  logic               bist_men,
  input  logic               bist_wen,
  input  logic               bist_ren,
  input  logic [WORD_W-1:0]  bist_addr,
  input  logic [63:0]        bist_din,
  input  logic [63:0]        bist_bm
);

  localparam int QUEUE_DEPTH = 4;
  localparam int SLOTS       = 4;

  // ==========================================================================
  // Event clock
  // ==========================================================================

  logic       event_clk;
  logic       busy;
  logic       read_valid;
  logic       wait_valid;
  logic       write_valid;
  logic [2:0] queue_count;

  assign busy = (queue_count != '0) | read_valid | wait_valid | write_valid;
  assign idle = ~busy;

  clock_gate u_event_gate (
    .clk         (clk),
    .enable      (push | busy),
    .test_enable (scan_en),
    .gated_clk   (event_clk)
  );

  // ==========================================================================
  // Event queue
  // ==========================================================================

  logic [BIN_W-1:0] queue_bin [QUEUE_DEPTH];
  logic [1:0]       queue_head;
  logic [1:0]       queue_tail;
  logic             issue;

  assign full       = queue_count[2];
  assign queue_tail = queue_head + queue_count[1:0];

  // A read may not be issued while the previous event's data is on its way,
  // because that event writes in the cycle the new read would take.
  assign issue = (queue_count != '0) & ~wait_valid;

  always_ff @(posedge event_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head  <= '0;
      queue_count <= '0;
    end else begin
      queue_head  <= queue_head + 2'(issue);
      queue_count <= queue_count + 3'(push) - 3'(issue);
    end
  end

  // The queue gate is placed on clk beside the event gate, not behind it,
  // because push opens both and a second gate in series would add a cell
  // delay that the clock tree has to balance against every other sink.
  logic queue_clk;

  clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (push) begin
      queue_bin[queue_tail] <= push_bin;
    end
  end

  // ==========================================================================
  // Read-modify-write pipeline
  // ==========================================================================

  // Stages: read on the macro pins, data on its way, count written
  logic [BIN_W-1:0]   read_bin;
  logic [BIN_W-1:0]   wait_bin;
  logic [BIN_W-1:0]   write_bin;
  logic [SLOTS-1:0]   forward_mask;
  logic [COUNT_W-1:0] forward_count;
  logic [COUNT_W-1:0] merged [SLOTS];
  logic [COUNT_W-1:0] selected;
  logic [COUNT_W-1:0] new_count;
  logic               same_word;

  // The byte mask and the data enable have registers of their own, loaded
  // with write_valid. The delay cells that meet the macro's hold on A_BM then
  // go on the mask, not on write_bin, which also selects the count.
  logic [SLOTS-1:0] write_mask;
  logic             write_data_valid;

  always_ff @(posedge event_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid       <= 1'b0;
      wait_valid       <= 1'b0;
      write_valid      <= 1'b0;
      write_data_valid <= 1'b0;
      write_mask       <= '1;
    end else begin
      read_valid       <= issue;
      wait_valid       <= read_valid;
      write_valid      <= wait_valid;
      write_data_valid <= wait_valid;
      for (int slot = 0; slot < SLOTS; slot++) begin
        write_mask[slot] <= !wait_valid || wait_bin[1:0] == 2'(slot);
      end
    end
  end

  // Two reads in consecutive cycles are the only overlap the issue rule
  // allows. The second one reads its word one cycle before the first one
  // writes it, so the first one's count is kept for the second one's merge.
  assign same_word = wait_valid & write_valid & (wait_bin[BIN_W-1:2] == write_bin[BIN_W-1:2]);

  // A stage register is read only while its valid bit is high, so it needs
  // to load only in the cycle before. The kept count is read only in the
  // cycle after a same-word cycle, which has wait_valid high.
  logic read_clk;
  logic write_clk;
  logic forward_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (read_valid | wait_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  // Kept count gate at 2,048 bins only, since every serow_rue layout with it overflowed global routing
  if (BINS == 2048) begin : g_forward_gate
    clock_gate u_forward_gate (
      .clk         (clk),
      .enable      (same_word),
      .test_enable (scan_en),
      .gated_clk   (forward_clk)
    );
  end else begin : g_forward_shared
    assign forward_clk = write_clk;
  end

  always_ff @(posedge read_clk) begin
    read_bin <= queue_bin[queue_head];
  end

  always_ff @(posedge write_clk) begin
    wait_bin  <= read_bin;
    write_bin <= wait_bin;
  end

  always_ff @(posedge forward_clk) begin
    forward_count <= new_count;
  end

  always_ff @(posedge event_clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      forward_mask[slot] <= same_word & (write_bin[1:0] == 2'(slot));
    end
  end

  // Merge, select and saturating increment
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      merged[slot] = forward_mask[slot] ? forward_count : rd_data[COUNT_W*slot +: COUNT_W];
    end
    selected  = merged[write_bin[1:0]];
    new_count = (&selected) ? selected : selected + 1'b1;
  end

  // ==========================================================================
  // Macro
  // ==========================================================================

  logic [WORD_W-1:0] macro_addr;
  logic [63:0]       macro_din;
  logic [63:0]       macro_bm;
  logic [63:0]       macro_dout;
  logic              macro_men;
  logic              macro_wen;
  logic              macro_ren;

  // Event accesses win, scan accesses only come while the bank is idle
  always_comb begin
    macro_addr = scan_addr;
    if (read_valid) begin
      macro_addr = read_bin[BIN_W-1:2];
    end
    if (write_valid) begin
      macro_addr = write_bin[BIN_W-1:2];
    end
  end

  // An event writes its one count, the scan writes zero to the whole word
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      macro_din[COUNT_W*slot +: COUNT_W] = write_data_valid ? new_count : '0;
      macro_bm[COUNT_W*slot +: COUNT_W]  = {COUNT_W{write_mask[slot]}};
    end
  end

  assign macro_wen = write_valid | scan_wr;
  assign macro_ren = read_valid | scan_rd;
  assign macro_men = ~test_mode & (macro_wen | macro_ren);

  sram_bank #(
    .WORDS (BINS / SLOTS)
  ) u_sram (
    .clk       (clk),
    .men       (macro_men),
    .wen       (macro_wen),
    .ren       (macro_ren),
    .addr      (macro_addr),
    .din       (macro_din),
    .bm        (macro_bm),
    .dout      (macro_dout),
    .bist_en   (bist_en),
    .bist_men  (bist_men & ~test_mode),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   (bist_bm)
  );

  // ==========================================================================
  // Read data register
  // ==========================================================================

  logic read_done;
  logic data_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= bist_en ? (bist_men & bist_ren) : macro_ren;
    end
  end

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // Nothing else reads the macro output
  always_ff @(posedge data_clk) begin
    rd_data <= macro_dout;
  end

  // ==========================================================================
  // Rules
  // ==========================================================================

  // Checked only out of a known reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else if (rst_n) begin
      queue_overflow: assert (!(push && full));
      port_conflict:  assert (!(read_valid && write_valid));
      scan_undrained: assert (!((scan_rd || scan_wr) && busy));
      bist_undrained: assert (!(bist_en && (busy || scan_rd || scan_wr)));
    end
  end

endmodule
