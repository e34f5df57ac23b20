// ============================================================================
// deep_counts_tb.sv
// Peak event rate on counts that toggle their upper bits
// ============================================================================

`timescale 1ns/1ps

module deep_counts_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real CORE_PERIOD = 7.5;
  localparam real RING_PERIOD = 40.0;
  localparam int  BANKS       = 12;
  localparam int  LAST_WORD   = 224;
  localparam int  FIRST_WORD  = 255 - LAST_WORD;
  localparam int  PAIRS       = 128 - FIRST_WORD;
  localparam int  VISITS      = 4 * PAIRS;
  localparam int  EVENTS      = BANKS * VISITS;
  localparam int  READY_LIMIT = 4000;

  // Counts of the two word groups before the window. A word of group A is hit
  // where it holds 0x7fff, so the increment carries through all sixteen bits.
  // A word of group B is hit where it holds 0x7ffe and holds the complement of
  // group A elsewhere, so consecutive reads of a bank differ in every bit and
  // consecutive increments (0x8000, 0x7fff) do too.
  localparam bit [15:0] COUNT_MASK = 16'hffff;
  localparam bit [15:0] A_HIT      = 16'h7fff;
  localparam bit [15:0] A_OTHER    = 16'h8001;
  localparam bit [15:0] B_HIT      = 16'h7ffe;
  localparam bit [15:0] B_OTHER    = 16'h8000;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic        core_clk   = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ev_valid   = 1'b0;
  logic [31:0] ev_data    = '0;
  wire         ev_ready;
  wire         res_valid;
  wire  [63:0] res_data;
  logic        ring_clk   = 1'b0;
  logic        ring_rst_n = 1'b0;
  wire         ring_out_valid;
  wire         ring_out_first;
  wire  [7:0]  ring_out_data;
  wire  [7:0]  scan_out;

  serow_rue dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ev_valid       (ev_valid),
    .ev_data        (ev_data),
    .ev_ready       (ev_ready),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .res_ready      (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_first  (1'b0),
    .ring_in_data   (8'h00),
    .ring_out_valid (ring_out_valid),
    .ring_out_first (ring_out_first),
    .ring_out_data  (ring_out_data),
    .test_clk       (1'b0),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Ready is sampled a quarter nanosecond before each core edge and inputs
  // change one nanosecond after it, so the netlist without delays never races.
  longint core_cycle    = 0;
  bit     ready_sampled = 1'b0;

  initial begin
    forever begin
      #(CORE_PERIOD / 2.0 - 0.25);
      core_cycle++;
      ready_sampled = (ev_ready === 1'b1);
      #0.25 core_clk = 1'b1;
      #(CORE_PERIOD / 2.0) core_clk = 1'b0;
    end
  end

  initial begin
    #3.1;
    forever begin
      #(RING_PERIOD / 2.0) ring_clk = 1'b1;
      #(RING_PERIOD / 2.0) ring_clk = 1'b0;
    end
  end

  // ==========================================================================
  // Counts and events
  // ==========================================================================

  // Pair p holds word FIRST_WORD + p of group A and its complement in eight
  // bits, word LAST_WORD - p, of group B. Both lie within the 900 bins of the
  // shortest period, which leaves 97 pairs.
  function automatic int group_of(int word);
    if (word >= FIRST_WORD && word < FIRST_WORD + PAIRS)
      return 1;
    if (word > LAST_WORD - PAIRS && word <= LAST_WORD)
      return 2;
    return 0;
  endfunction

  function automatic bit [63:0] preload_word(int word);
    bit [15:0] a_hit;
    bit [15:0] a_other;
    bit [15:0] b_hit;
    bit [15:0] b_other;
    a_hit   = A_HIT & COUNT_MASK;
    a_other = A_OTHER & COUNT_MASK;
    b_hit   = B_HIT & COUNT_MASK;
    b_other = B_OTHER & COUNT_MASK;

    // Group A is hit in slots 0 and 2, group B in slots 1 and 3
    case (group_of(word))
      1:       return {a_other, a_hit, a_other, a_hit};
      2:       return {b_hit, b_other, b_hit, b_other};
      default: return '0;
    endcase
  endfunction

  // Each word is hit twice, once in each half of the window
  function automatic bit [63:0] expected_word(int word);
    bit [63:0] value;
    value = preload_word(word);
    case (group_of(word))
      1: begin
        value[15:0]  = value[15:0] + 16'd1;
        value[47:32] = value[47:32] + 16'd1;
      end
      2: begin
        value[31:16] = value[31:16] + 16'd1;
        value[63:48] = value[63:48] + 16'd1;
      end
      default: ;
    endcase
    return value;
  endfunction

  // Event g goes to bank ORDER[g % 12] on its visit v = g / 12. Consecutive
  // events and consecutive visits of a bank alternate between the groups, as
  // the words of the peak-load run do. Each pair is visited in both groups in
  // the first half with the hit slots 0 and 1, and again in the second half
  // with 2 and 3.
  function automatic bit [31:0] deep_event(int index);
    int order [BANKS];
    int bank;
    int visit;
    int pair;
    int half;
    int word;
    int slot;
    order = '{0, 7, 2, 9, 4, 11, 6, 1, 8, 3, 10, 5};
    bank  = order[index % BANKS];
    visit = index / BANKS;
    half  = visit / (2 * PAIRS);
    pair  = (visit % (2 * PAIRS)) / 2;
    if ((visit + index) % 2 == 0) begin
      word = FIRST_WORD + pair;
      slot = 2 * half;
    end else begin
      word = LAST_WORD - pair;
      slot = 2 * half + 1;
    end
    return {2'd0, 2'(bank / 3), 2'(bank % 3), 10'(4 * word + slot), 16'd0};
  endfunction

  // ==========================================================================
  // Run
  // ==========================================================================

  int     errors         = 0;
  bit     preload_go     = 1'b0;
  bit     check_go       = 1'b0;
  int     macros_loaded  = 0;
  int     macros_checked = 0;
  string  dump_file      = "";

  task automatic core_step(int count);
    repeat (count) @(posedge core_clk);
    #1;
  endtask

  initial begin
    longint first_edge;
    longint last_edge;
    real    first_ns;
    real    last_ns;
    int     waited;

    void'($value$plusargs("dump_file=%s", dump_file));

    // Both resets, then the clear of every bank
    repeat (4) @(posedge ring_clk);
    #1 ring_rst_n = 1'b1;
    core_step(8);
    core_rst_n = 1'b1;
    waited = 0;
    while (ev_ready !== 1'b1 && waited < READY_LIMIT) begin
      core_step(1);
      waited++;
    end
    if (ev_ready !== 1'b1) begin
      $error("deep_counts: ev_ready still low %0d cycles after reset", READY_LIMIT);
      $finish;
    end
    core_step(4);

    // Counts in place of a build-up, written into every macro's array
    preload_go = 1'b1;
    #0.1;
    if (macros_loaded != BANKS) begin
      $error("deep_counts: %0d macros preloaded, not %0d", macros_loaded, BANKS);
      $finish;
    end

    // Frame start
    ev_data  = {2'd1, 14'd0, 16'd1};
    ev_valid = 1'b1;
    do @(posedge core_clk); while (!ready_sampled);
    #1;

    // Window: one photon a cycle, every bank one event every twelve cycles.
    // The run ends at the last transfer, as the peak-load window does.
    for (int g = 0; g < EVENTS; g++) begin
      ev_data = deep_event(g);
      do @(posedge core_clk); while (!ready_sampled);
      if (g == 0) begin
        first_edge = core_cycle;
        first_ns   = $realtime;
        if (dump_file != "") begin
          $dumpfile(dump_file);
          $dumpvars(0, dut);
        end
      end
      last_edge = core_cycle;
      last_ns   = $realtime;
      if (g < EVENTS - 1)
        #1;
    end
    if (last_edge - first_edge + 1 != EVENTS) begin
      errors++;
      $error("deep_counts: %0d photons took %0d cycles", EVENTS, last_edge - first_edge + 1);
    end
    $display("deep_counts: window from %0.1f to %0.1f ns, %0d photons in %0d cycles", first_ns, last_ns, EVENTS,
             last_edge - first_edge + 1);

    check_go = 1'b1;
    #0.1;
    if (macros_checked != BANKS) begin
      errors++;
      $error("deep_counts: %0d macros checked, not %0d", macros_checked, BANKS);
    end
    if (dump_file != "")
      $dumpflush;
    if (errors == 0)
      $display("deep_counts: PASS");
    else
      $display("deep_counts: FAIL %0d errors", errors);
    $finish;
  end

endmodule

// ============================================================================
// Preload and read-back of each macro's array
// ============================================================================

module deep_counts_memory;

  initial begin
    wait (deep_counts_tb.preload_go);
    for (int word = 0; word < 256; word++) begin
      SRAM_1P_behavioral_bm_bist.memory[word] = deep_counts_tb.preload_word(word);
    end
    deep_counts_tb.macros_loaded++;

    // The last visit of a bank, to the last pair in slot 2 or 3, may not have
    // written when the run ends, so either count is taken there.
    wait (deep_counts_tb.check_go);
    for (int word = 0; word < 256; word++) begin
      bit [63:0] expected;
      bit [63:0] in_flight;
      expected  = deep_counts_tb.expected_word(word);
      in_flight = expected;
      if (word == deep_counts_tb.FIRST_WORD + deep_counts_tb.PAIRS - 1)
        in_flight[47:32] = in_flight[47:32] - 16'd1;
      if (word == deep_counts_tb.LAST_WORD - deep_counts_tb.PAIRS + 1)
        in_flight[63:48] = in_flight[63:48] - 16'd1;
      if (SRAM_1P_behavioral_bm_bist.memory[word] !== expected
          && SRAM_1P_behavioral_bm_bist.memory[word] !== in_flight) begin
        deep_counts_tb.errors++;
        $error("deep_counts: %m word %0d holds %016h, expected %016h", word,
               SRAM_1P_behavioral_bm_bist.memory[word], expected);
      end
    end
    deep_counts_tb.macros_checked++;
  end

endmodule

bind SRAM_1P_behavioral_bm_bist deep_counts_memory deep_counts ();
