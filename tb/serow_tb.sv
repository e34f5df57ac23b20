// ============================================================================
// serow_tb.sv
// Self-checking top-level testbench of serow_rue and serow_rue_lr
// ============================================================================

`timescale 1ns/1ps

module serow_tb;
  import serow_model::*;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic        core_clk      = 1'b0;
  logic        core_rst_n    = 1'b0;
  logic        ev_valid      = 1'b0;
  logic [31:0] ev_data       = '0;
  wire         ev_ready;
  wire         res_valid;
  wire  [63:0] res_data;
  logic        res_ready     = 1'b1;
  logic        ring_clk      = 1'b0;
  logic        ring_rst_n    = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic        ring_in_first = 1'b0;
  logic [7:0]  ring_in_data  = '0;
  wire         ring_out_valid;
  wire         ring_out_first;
  wire  [7:0]  ring_out_data;
  logic        test_clk      = 1'b0;
  logic        test_mode     = 1'b0;
  logic        scan_en       = 1'b0;
  logic [7:0]  scan_in       = '0;
  wire  [7:0]  scan_out;

  logic        want_core_rst_n    = 1'b0;
  logic        want_ev_valid      = 1'b0;
  logic [31:0] want_ev_data       = '0;
  logic        want_res_ready     = 1'b1;
  logic        want_ring_rst_n    = 1'b0;
  logic        want_ring_in_valid = 1'b0;
  logic        want_ring_in_first = 1'b0;
  logic [7:0]  want_ring_in_data  = '0;

  // The level is chosen by a define, since the bench overrides no parameter
`ifdef SEROW_LONG_RANGE
  serow_rue_lr dut (
`else
  serow_rue dut (
`endif
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ev_valid       (ev_valid),
    .ev_data        (ev_data),
    .ev_ready       (ev_ready),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .res_ready      (res_ready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_first  (ring_in_first),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_first (ring_out_first),
    .ring_out_data  (ring_out_data),
    .test_clk       (test_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Run settings
  // ==========================================================================

  localparam int    SCAN_DELAY      = 32;
  localparam int    LATENCY_LIMIT   = 21;
  localparam int    LATENCY_FIRST   = 18;
  localparam int    LATENCY_SECOND  = 19;
  localparam int    SIZE_SCALE      = BINS / 1024;
  localparam int    SLOT_CYCLES     = BINS;
  localparam int    SCAN_CYCLES     = 12 * SLOT_CYCLES;
  localparam int    CLEAR_CYCLES    = 6 * WORDS;
  localparam int    BIST_LIMIT      = 20000 * SIZE_SCALE;
  localparam int    MARCH_CYCLES    = 60 * WORDS;
  localparam int    MIRROR_CYCLES   = 40;
  localparam int    READY_SLACK     = 16;
  localparam real   RING_PERIOD     = 40.0;
  localparam int    PEAK_WORD_A     = 'h555 & (WORDS - 1);
  localparam int    PEAK_WORD_B     = 'hAAA & (WORDS - 1);
  localparam int    BUILT_COUNT     = MAX_COUNT;
  localparam int    BUILD_VISITS    = 4 * BUILT_COUNT;
  localparam int    BUILD_EVENTS    = BANKS * BUILD_VISITS;
  localparam int    WINDOW_EVENTS   = 4800;
  localparam int    DRAIN_CYCLES    = 16;
  localparam int    PRELOAD_LIMIT   = 100;

  string   test_name = "workload";
  bit      verbose   = 0;
  int      seed      = 1;
  real     core_period = 7.5;
  real     core_period_run = 7.5;
  int      errors    = 0;
  longint  watchdog_cycles = 400000;
  longint  test_start = 0;

  // ==========================================================================
  // Clocks and sample points
  // ==========================================================================

  // Every output is sampled a quarter nanosecond before the edge that it
  // belongs to, and every input is driven one nanosecond after an edge, so the
  // bench never races the design in either simulator or on a netlist.
  longint core_cycle = 0;
  longint ring_cycle = 0;
  real    core_sample_ns = 0.0;
  event   core_sample;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    core_period_run = core_period;
    forever begin
      #(core_period / 2.0 - 0.25);
      core_cycle++;
      core_sample_ns = $realtime;
      sample_core();
      -> core_sample;
      #0.25 core_clk = 1'b1;
      #(core_period / 2.0) core_clk = 1'b0;
    end
  end

  initial begin
    #3.1;
    forever begin
      #(RING_PERIOD / 2.0 - 1.0);
      ring_cycle++;
      sample_ring();
      #1.0 ring_clk = 1'b1;
      #(RING_PERIOD / 2.0) ring_clk = 1'b0;
    end
  end

  function automatic void step(string text);
    $display("[%0d] %s", core_cycle, text);
  endfunction

  function automatic void fail(string text);
    errors++;
    $error("cycle %0d ring %0d: %s", core_cycle, ring_cycle, text);
  endfunction

  // Drivers start one nanosecond after an edge of their own clock
  real core_edge_ns = -100.0;
  real ring_edge_ns = -100.0;

  // The simulator keeps picoseconds and rounds each half period of the clock
  // above, so the period that it runs can differ from +period_ns (6.668 ns for
  // 6.667). Every plan in core cycles takes the period measured between edges.
  always @(posedge core_clk) begin
    if (core_edge_ns >= 0.0)
      core_period_run = $realtime - core_edge_ns;
    core_edge_ns = $realtime;
  end

  always @(posedge ring_clk)
    ring_edge_ns = $realtime;

  // ==========================================================================
  // Expected frames
  // ==========================================================================

  class frame_check;
    serow_frame          frame;
    serow_config         configs[$];
    bit [7:0][63:0]      words[$];
    bit                  alive[$];
    longint              opened;
    longint              closed;
    longint              arrival[8];
    int                  received;
    int                  photons;
    int                  edge_bank[$];
    int                  edge_bin[$];
    int                  dropped[$];
    longint              first_photon;
    longint              last_photon;
    bit                  measure_rate;
  endclass

  // Ring domain registers
  serow_config master;
  serow_config applied;
  bit          applied_valid  = 0;
  bit          apply_pending  = 0;
  bit          bist_pending   = 0;
  bit          bist_done      = 0;
  int          drops_apply    = 0;
  int          drops_bist     = 0;

  serow_slice   slice;
  serow_config  defaults;
  serow_config  possible[$];
  frame_check   open_check;
  frame_check   expected[$];
  int           frames_checked   = 0;
  int           saturated_words  = 0;
  int           lanes            = 0;
  longint       last_e6          = -100000;
  longint       last_e7          = -100000;
  longint       last_stall       = -100000;
  longint       block_from       = 0;
  longint       block_to         = 0;
  int           max_latency      = -1;
  longint       ready_from       = 1 << 40;
  longint       last_start       = -1;
  longint       last_end         = -1;
  longint       ready_deadline   = 1 << 40;
  bit           ready_seen       = 1;
  bit           bist_active      = 0;
  bit           latency_valid    = 1;
  int           min_rate         = -1;
  bit           measure_rate     = 0;
  int           photons_taken    = 0;
  int           drop_bin_spread  = 0;
  longint       port_transfer    = -1;
  bit [31:0]    port_word        = '0;
  bit           queue_unsure     = 0;

  function automatic longint read_offset(int m, int lane_count);
    return longint'(SLOT_CYCLES * ((3 * m + 2) / lane_count) + 4 * (WORDS - 1));
  endfunction

  function automatic void set_possible(serow_config config_list[$]);
    possible.delete();
    foreach (config_list[k])
      possible.push_back(config_list[k]);
    slice.working = possible[0];
  endfunction

  function automatic void frame_configs(frame_check check);
    check.configs.delete();
    foreach (possible[k])
      check.configs.push_back(possible[k]);
    if (apply_pending) begin
      bit known;
      known = 0;
      foreach (check.configs[k])
        if (check.configs[k].same(applied))
          known = 1;
      if (!known)
        check.configs.push_back(applied);
    end
  endfunction

  // Photons whose drop depends on which configuration is loaded are counted at
  // first and taken out again for each configuration that drops them. The
  // model's queues then hold a photon that the slice may have dropped, and
  // its reads may fall on other edges than the banks' own, so the hold rule
  // waits until the model is idle.
  function automatic void record_edge(bit [31:0] word);
    int period;
    int bin;
    int keeping;
    if (open_check == null || open_check.configs.size() < 2)
      return;
    period = int'(word[27:26]);
    bin    = event_bin(word);
    if (period == 3)
      return;
    keeping = 0;
    foreach (open_check.configs[k])
      if (bin < open_check.configs[k].nbins[period])
        keeping++;
    if (keeping != 0 && keeping != open_check.configs.size()) begin
      open_check.edge_bank.push_back(3 * int'(word[29:28]) + period);
      open_check.edge_bin.push_back(bin);
      queue_unsure = 1;
    end
  endfunction

  // Widest bin counts of the possible configurations, so that no photon is dropped early
  function automatic serow_config widest(serow_config config_list[$]);
    serow_config wide;
    wide = config_list[0].clone();
    foreach (config_list[k])
      for (int p = 0; p < PERIODS; p++)
        if (config_list[k].nbins[p] > wide.nbins[p])
          wide.nbins[p] = config_list[k].nbins[p];
    return wide;
  endfunction

  function automatic void take_event(bit [31:0] word);
    take_t outcome;
    serow_frame closed;
    port_transfer = core_cycle;
    port_word     = word;
    if (word[31:30] == KIND_PHOTON && slice.in_frame && open_check != null) begin
      record_edge(word);
      if (open_check.photons == 0)
        open_check.first_photon = core_cycle;
      open_check.last_photon = core_cycle;
      open_check.photons++;
    end
    if (word[31:30] == KIND_PHOTON)
      photons_taken++;
    outcome = slice.take(word, core_cycle, closed);
    if (outcome == TAKE_OPENED) begin
      last_start = core_cycle;
      open_check = new();
      open_check.opened = core_cycle;
      open_check.measure_rate = measure_rate;
      frame_configs(open_check);
      if (open_check.configs.size() > 1)
        slice.working = widest(open_check.configs);
    end
    if (outcome == TAKE_CLOSED) begin
      last_end = core_cycle;
      open_check.frame  = closed;
      open_check.closed = core_cycle;
      slice.working = possible[0];
      foreach (open_check.configs[k]) begin
        bit [7:0][63:0] packed_words;
        int removed[$];
        foreach (open_check.edge_bin[e])
          if (open_check.edge_bin[e] >= open_check.configs[k].nbins[open_check.edge_bank[e] % 3]) begin
            closed.count[open_check.edge_bank[e]][open_check.edge_bin[e]]--;
            removed.push_back(e);
          end
        closed.compute(open_check.configs[k]);
        foreach (removed[r])
          closed.count[open_check.edge_bank[removed[r]]][open_check.edge_bin[removed[r]]]++;
        foreach (closed.words[index])
          packed_words[index] = closed.words[index];
        open_check.words.push_back(packed_words);
        open_check.alive.push_back(1'b1);
        open_check.dropped.push_back(removed.size());
      end
      if (open_check.measure_rate && open_check.photons > 1) begin
        int rate;
        rate = int'((longint'(open_check.photons) * 1000) / (open_check.last_photon - open_check.first_photon + 1));
        if (min_rate < 0 || rate < min_rate)
          min_rate = rate;
      end
      block_from = core_cycle + 1;
      block_to   = core_cycle + SCAN_DELAY + read_offset(3, (lanes == 0) ? 2 : lanes);
      expected.push_back(open_check);
      open_check = null;
    end
  endfunction

  function automatic void finish_frame(frame_check check);
    longint scan_low;
    longint scan_high;
    bit     exact;
    bit     own_stall;
    int     offset_lanes;
    serow_config kept[$];

    slice.frame_done();
    frames_checked++;

    // Configuration that the frame ran on, and the photons that it dropped
    foreach (check.alive[k])
      if (check.alive[k])
        kept.push_back(check.configs[k]);
    if (kept.size() == 0)
      kept = check.configs;
    begin
      int fewest;
      int most;
      fewest = -1;
      most = -1;
      foreach (check.alive[k])
        if (check.alive[k]) begin
          if (fewest < 0 || check.dropped[k] < fewest)
            fewest = check.dropped[k];
          if (check.dropped[k] > most)
            most = check.dropped[k];
        end
      if (fewest < 0) begin
        fewest = 0;
        most = 0;
      end
      repeat (fewest)
        slice.drop_bin = saturate_drop(slice.drop_bin);
      drop_bin_spread += most - fewest;
    end
    if (apply_pending) begin
      bit old_possible;
      bit old_kept;
      old_possible = 0;
      old_kept = 0;
      foreach (check.configs[k])
        if (!check.configs[k].same(applied))
          old_possible = 1;
      foreach (kept[k])
        if (!kept[k].same(applied))
          old_kept = 1;
      if (old_possible && !old_kept) begin
        apply_pending = 0;
        kept.delete();
        kept.push_back(applied);
      end
    end
    set_possible(kept);

    // Scan start: T + 32, or while the FIFO still holds words of the previous
    // frame, after its word 6 has left and within two edges after its word 7 has
    scan_low  = check.closed + SCAN_DELAY;
    scan_high = scan_low;
    if (last_e6 + 1 > scan_low)
      scan_low = last_e6 + 1;
    if (last_e7 + 1 > scan_high)
      scan_high = last_e7 + 3;
    own_stall = (last_stall > last_e7) && (last_stall > check.closed);
    exact = (scan_low == scan_high) && !own_stall;

    if (lanes == 0 && exact) begin
      lanes = (check.arrival[1] - scan_low <= read_offset(0, 2) + LATENCY_LIMIT) ? 2 : 1;
      $display("[%0d] results of macropixel 0 at S + %0d: %0d filter lanes", core_cycle,
               check.arrival[1] - scan_low, lanes);
    end
    offset_lanes = (lanes == 0) ? 2 : lanes;

    for (int m = 0; m < MACROPIXELS; m++) begin
      longint last_read;
      longint latency;
      last_read = scan_low + read_offset(m, offset_lanes);
      if (check.arrival[2*m] <= last_read)
        fail($sformatf("frame %0d: result word %0d at cycle %0d, not after the last read of macropixel %0d at %0d",
                       check.frame.number, 2*m, check.arrival[2*m], m, last_read));
      if (!own_stall && lanes != 0) begin
        latency = check.arrival[2*m + 1] - (scan_high + read_offset(m, lanes));
        if (latency > LATENCY_LIMIT)
          fail($sformatf("frame %0d: macropixel %0d latency %0d cycles (T %0d, S %0d to %0d, word at %0d)",
                         check.frame.number, m, latency, check.closed, scan_low, scan_high,
                         check.arrival[2*m + 1]));

        // Exact arrival edges, where the scan start is known to the edge
        if (exact && (check.arrival[2*m] - last_read != LATENCY_FIRST || latency != LATENCY_SECOND))
          fail($sformatf("frame %0d: macropixel %0d words at A + %0d and A + %0d, not A + %0d and A + %0d",
                         check.frame.number, m, check.arrival[2*m] - last_read, latency,
                         LATENCY_FIRST, LATENCY_SECOND));
        if (exact && latency > max_latency)
          max_latency = int'(latency);
      end
    end
    // The port opens once the scan has written its last word and the last word
    // has entered the FIFO, unless a load or a BIST takes the slice first, or a
    // later frame has already been taken
    if (lanes != 0 && last_start < check.closed) begin
      ready_from = scan_high + SCAN_CYCLES / lanes;
      if (check.arrival[7] > ready_from)
        ready_from = check.arrival[7];
      ready_deadline = ready_from + READY_SLACK;
      ready_seen = 0;
    end

    last_e6 = check.arrival[6];
    last_e7 = check.arrival[7];
  endfunction

  // Model view of one macropixel, printed with a mismatch
  function automatic void explain(frame_check check, int m);
    foreach (check.alive[k])
      if (check.alive[k]) begin
        check.frame.compute(check.configs[k]);
        $display("    model, configuration %0d of %0d: %s", k + 1, check.configs.size(), check.configs[k].image());
        $display("    saturated count in macropixel %0d: %0d", m, check.frame.saturated[m]);
        for (int h = 3 * m; h < 3 * m + 3; h++) begin
          int photons;
          int used;
          int top;
          photons = 0;
          used = 0;
          top = 0;
          for (int n = 0; n < BINS; n++) begin
            photons += check.frame.count[h][n];
            if (check.frame.count[h][n] > 0)
              used++;
            if (check.frame.count[h][n] > check.frame.count[h][top])
              top = n;
          end
          $display("    %0d photons in %0d bins, largest %0d at bin %0d, peaks %s", photons, used,
                   check.frame.count[h][top], top, check.frame.peak_image(h));
        end
      end
  endfunction

  function automatic void take_result(bit [63:0] word);
    frame_check check;
    int  index;
    bit  any;
    if (expected.size() == 0) begin
      fail($sformatf("result word %s with no frame pending", word_image(word)));
      return;
    end
    check = expected[0];
    index = check.received;
    any = 0;
    foreach (check.alive[k])
      if (check.alive[k] && check.words[k][index] == word)
        any = 1;
    if (!any) begin
      string text;
      text = $sformatf("frame %0d word %0d: got %s", check.frame.number, index, word_image(word));
      foreach (check.alive[k])
        if (check.alive[k])
          text = {text, $sformatf(", expected %s", word_image(check.words[k][index]))};
      fail(text);
      explain(check, index / 2);
    end else begin
      foreach (check.alive[k])
        check.alive[k] = check.alive[k] && (check.words[k][index] == word);
      if (word[41])
        saturated_words++;
    end
    if (verbose)
      $display("[%0d] result %s", core_cycle, word_image(word));
    check.arrival[index] = core_cycle;
    check.received++;
    if (check.received == 8) begin
      finish_frame(check);
      void'(expected.pop_front());
    end
  endfunction

  // ==========================================================================
  // Core domain monitor
  // ==========================================================================

  logic   core_level          = 1'b0;
  bit     core_in_reset       = 1;
  longint core_assert_effect  = 2;
  longint core_release_effect = -1;
  longint core_ready_floor    = 1 << 40;
  longint core_first_ready    = -1;
  logic   last_res_valid      = 1'b0;
  logic   last_res_ready      = 1'b0;
  logic [63:0] last_res_data  = '0;
  bit     core_ready_model    = 0;
  longint ready_low_from      = -1;
  longint ready_low_cycles    = 0;
  longint hold_cycles         = 0;

  function automatic void core_reset_effect();
    core_in_reset = 1;
    slice.reset();
    expected.delete();
    open_check = null;
    last_e6    = -100000;
    last_e7    = -100000;
    block_to   = 0;
    core_ready_model = 0;
    drop_bin_spread  = 0;
    queue_unsure     = 0;
    bist_pending     = 0;
    bist_done        = 0;
    bist_active      = 0;
    ready_deadline   = 1 << 40;
    if (applied_valid) begin
      serow_config kept[$];
      kept.push_back(applied);
      set_possible(kept);
    end else begin
      serow_config kept[$];
      kept.push_back(defaults);
      set_possible(kept);
    end
  endfunction

  function automatic void sample_core();
    if (core_rst_n !== core_level) begin
      core_level = core_rst_n;
      if (core_level === 1'b0)
        core_assert_effect = core_cycle + 2;
      else
        core_release_effect = core_cycle + 2;
    end
    if (core_cycle == core_assert_effect) begin
      core_reset_effect();
      core_ready_floor = 1 << 40;
    end
    if (core_cycle == core_release_effect && core_level === 1'b1) begin
      core_in_reset    = 0;
      core_ready_floor = core_cycle + CLEAR_CYCLES;
      core_first_ready = -1;
    end

    // Outputs after the first reset has acted
    if (core_cycle >= 3) begin
      if ($isunknown(ev_ready) || $isunknown(res_valid))
        fail($sformatf("ev_ready %b or res_valid %b unknown", ev_ready, res_valid));
      if (core_in_reset && (ev_ready || res_valid))
        fail($sformatf("ev_ready %b res_valid %b while the core reset is in effect", ev_ready, res_valid));
      if (ev_ready === 1'b1 && core_cycle < core_ready_floor)
        fail($sformatf("ev_ready high %0d cycles after the core reset release took effect, before the clear",
                       core_cycle - core_ready_floor + CLEAR_CYCLES));
      if (ev_ready === 1'b1 && core_cycle >= block_from && core_cycle <= block_to)
        fail($sformatf("ev_ready high %0d cycles after a frame end, before the frame's results",
                       core_cycle - block_from + 1));
      if (res_valid === 1'b1 && $isunknown(res_data))
        fail("res_data unknown while res_valid is high");
      if (last_res_valid === 1'b1 && last_res_ready !== 1'b1 && !core_in_reset)
        if (res_valid !== 1'b1 || res_data !== last_res_data)
          fail($sformatf("result %016h withdrawn or changed before its transfer", last_res_data));
    end
    if (ev_ready === 1'b1 && core_cycle >= ready_from)
      ready_seen = 1;

    // Length of the last run of ev_ready low, for the BIST's duration
    if (ev_ready === 1'b0 && ready_low_from < 0)
      ready_low_from = core_cycle;
    if (ev_ready === 1'b1 && ready_low_from >= 0) begin
      ready_low_cycles = core_cycle - ready_low_from;
      ready_low_from   = -1;
    end

    // In a frame the port is held only behind a full bank queue
    begin
      int most_queued;
      most_queued = slice.queues.most_any();
      if (!slice.port_cycle(core_cycle, ev_ready === 1'b1) && !core_in_reset && core_cycle >= 3)
        fail($sformatf("ev_ready low in a frame while no bank queue can be full (at most %0d of %0d events)",
                       most_queued, QUEUE_DEPTH));
    end

    // Held in the cycle after the head waited for a full queue
    if (queue_unsure && slice.queues.idle())
      queue_unsure = 0;
    if (slice.hold_bank() >= 0 && !queue_unsure && !core_in_reset && core_cycle >= 3) begin
      hold_cycles++;
      if (ev_ready === 1'b1)
        fail($sformatf("ev_ready high in the cycle after the head waited for the full queue of bank %0d",
                       slice.hold_bank()));
    end
    if (core_cycle == ready_deadline && !ready_seen && !core_in_reset && !apply_pending && !bist_active)
      fail($sformatf("ev_ready still low %0d cycles after the scan's last write and the frame's last word",
                     READY_SLACK));
    if (ev_ready === 1'b1 && !core_in_reset && core_first_ready < 0) begin
      core_first_ready = core_cycle;
      core_ready_model = 1;
    end

    // Transfers, once the first reset has acted, since a netlist starts from
    // random register values
    if (core_cycle >= 3 && ev_valid === 1'b1 && ev_ready === 1'b1)
      take_event(ev_data);
    if (core_cycle >= 3 && res_valid === 1'b1 && res_ready === 1'b1)
      take_result(res_data);
    if (res_valid === 1'b1 && res_ready !== 1'b1)
      last_stall = core_cycle;

    last_res_valid = res_valid;
    last_res_ready = res_ready;
    last_res_data  = res_data;

    // Each test sets its watchdog for 1,024 bins, and a frame scan of 2,048 takes twice as long
    if (core_cycle - test_start > watchdog_cycles * SIZE_SCALE) begin
      fail($sformatf("watchdog: test still going after %0d core cycles", watchdog_cycles * SIZE_SCALE));
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // ==========================================================================
  // Ring domain model and monitor
  // ==========================================================================

  logic        ring_level          = 1'b0;
  bit          ring_in_reset       = 1;
  longint      ring_assert_effect  = 2;
  longint      ring_release_effect = -1;

  // Node state
  int          node_position = -1;
  bit          node_taken    = 0;
  bit [3:0]    node_command  = 0;
  bit [7:0]    node_address  = 0;
  bit [31:0]   node_write    = 0;
  bit [31:0]   node_read     = 0;
  bit          node_known    = 0;

  // Byte expected on ring_out at the next edge
  bit          expect_known = 0;
  bit          expect_valid = 0;
  bit          expect_first = 0;
  bit [7:0]    expect_data  = 0;
  bit          expect_data_known = 0;

  // Core cycle at which the last CONTROL write was taken, counted as core_cycle_at counts
  longint      control_written = -1;

  // Packets seen on ring_out
  bit [7:0]    out_bytes[$];
  bit [47:0]   returned[$];
  int          ring_bytes_checked = 0;

  function automatic bit [31:0] ring_register(bit [7:0] address, output bit known);
    known = 1;
    if (serow_config::writable(address))
      return master.read(address);
    if (address == REG_CONTROL)
      return 0;
    if (address >= REG_FRAMES && address <= REG_STATE) begin
      known = 0;
      return 0;
    end
    return 0;
  endfunction

  function automatic void ring_apply();
    if (apply_pending) begin
      drops_apply = saturate_drop(drops_apply);
      return;
    end
    applied       = master.clone();
    applied_valid = 1;
    apply_pending = 1;
  endfunction

  function automatic void ring_bist();
    bist_active = 1;
    if (bist_pending) begin
      drops_bist = saturate_drop(drops_bist);
      return;
    end
    bist_pending = 1;
  endfunction

  function automatic void ring_write(bit [7:0] address, bit [31:0] data);
    if (serow_config::writable(address))
      master.write(address, data);
    if (address == REG_CONTROL) begin
      control_written = core_cycle + longint'($floor(($realtime - core_sample_ns + 0.0005) / core_period_run));
      if (data[0])
        ring_apply();
      if (data[1])
        ring_bist();
    end
  endfunction

  function automatic void node_take(logic valid, logic first, logic [7:0] data);
    expect_known      = 1;
    expect_valid      = valid;
    expect_first      = first;
    expect_data       = data;
    expect_data_known = 1;
    if (valid !== 1'b1)
      return;
    if (first === 1'b1) begin
      node_position = 0;
      node_taken    = 0;
      if (data[7:4] != 0)
        expect_data = {data[7:4] - 4'd1, data[3:0]};
      else if (data[3:0] == 4'h1 || data[3:0] == 4'h2) begin
        node_taken   = 1;
        node_command = data[3:0];
        expect_data  = {4'h0, data[3:0] | 4'h8};
      end
      return;
    end
    if (node_position < 0 || node_position >= 5)
      return;
    node_position++;
    if (node_position == 1) begin
      node_address = data;
      return;
    end
    if (node_taken && node_command == 4'h2) begin
      if (node_position == 2)
        node_read = ring_register(node_address, node_known);
      expect_data       = node_read[8*(5 - node_position) +: 8];
      expect_data_known = node_known;
    end
    if (node_taken && node_command == 4'h1) begin
      node_write[8*(5 - node_position) +: 8] = data;
      if (node_position == 5)
        ring_write(node_address, node_write);
    end
  endfunction

  function automatic void ring_reset_effect();
    ring_in_reset = 1;
    node_position = -1;
    out_bytes.delete();
    master.set_defaults();
    drops_apply = 0;
    drops_bist  = 0;
    // A BIST request that the core has not taken is cancelled
    if (bist_pending) begin
      bist_pending = 0;
      bist_active  = 0;
    end
    // A pending apply is either cancelled or completed, so the core may load the applied copy
    if (apply_pending) begin
      bit known;
      known = 0;
      foreach (possible[k])
        if (possible[k].same(applied))
          known = 1;
      if (!known) begin
        serow_config kept[$];
        kept = possible;
        kept.push_back(applied);
        set_possible(kept);
      end
      apply_pending = 0;
    end
  endfunction

  // Whole packets only, a cut one is left out
  function automatic void collect_out(logic first, logic [7:0] data);
    if (first === 1'b1)
      out_bytes.delete();
    out_bytes.push_back(data);
    if (out_bytes.size() == 6) begin
      bit [47:0] packet;
      foreach (out_bytes[k])
        packet[8*(5 - k) +: 8] = out_bytes[k];
      returned.push_back(packet);
      out_bytes.delete();
    end
  endfunction

  function automatic void sample_ring();
    if (ring_rst_n !== ring_level) begin
      ring_level = ring_rst_n;
      if (ring_level === 1'b0)
        ring_assert_effect = ring_cycle + 2;
      else
        ring_release_effect = ring_cycle + 2;
    end
    if (ring_cycle == ring_assert_effect)
      ring_reset_effect();
    if (ring_cycle == ring_release_effect && ring_level === 1'b1)
      ring_in_reset = 0;

    // Output of the byte taken at the previous edge
    if (ring_cycle >= 3) begin
      if (ring_in_reset) begin
        if (ring_out_valid !== 1'b0)
          fail($sformatf("ring_out_valid %b while the ring reset is in effect", ring_out_valid));
      end else if ($isunknown(ring_out_valid)) begin
        fail("ring_out_valid unknown");
      end else if (expect_known) begin
        if (ring_out_valid !== expect_valid)
          fail($sformatf("ring_out_valid %b, expected %b one ring cycle after the input", ring_out_valid, expect_valid));
        else if (expect_valid) begin
          ring_bytes_checked++;
          if (ring_out_first !== expect_first)
            fail($sformatf("ring_out_first %b, expected %b", ring_out_first, expect_first));
          if (expect_data_known && ring_out_data !== expect_data)
            fail($sformatf("ring_out_data %02h, expected %02h (packet byte %0d)", ring_out_data, expect_data,
                           (node_position < 0) ? 0 : node_position));
        end
      end
    end
    if (!ring_in_reset && ring_out_valid === 1'b1)
      collect_out(ring_out_first, ring_out_data);

    // Byte sampled now
    expect_known = 0;
    if (!ring_in_reset && ring_level === 1'b1)
      node_take(ring_in_valid, ring_in_first, ring_in_data);
  endfunction

  // ==========================================================================
  // Arrays of the peak load
  // ==========================================================================

  // A check of the project may load the built-up counts into the macro arrays
  // on preload_request, counting preloads_done, and compare the arrays with
  // the model on arrays_request, counting arrays_compared. The bench's own
  // runs never raise either request. peak_window is high from the first
  // transfer of the workload window to its last.
  bit peak_window     = 1'b0;
  bit preload_request = 1'b0;
  int preloads_done   = 0;
  bit arrays_request  = 1'b0;
  int arrays_compared = 0;

  function automatic bit [63:0] built_word(int word);
    return (word == PEAK_WORD_A) ? {4{16'(BUILT_COUNT)}} : '0;
  endfunction

  function automatic bit [63:0] model_word(int bank, int word);
    bit [63:0] value;
    value = '0;
    if (slice.open != null)
      for (int slot = 0; slot < 4; slot++)
        value[16*slot +: 16] = 16'(slice.open.count[bank][4*word + slot]);
    return value;
  endfunction

  // Drivers shared by the tests
  longint last_transfer = 0;
  real    last_transfer_ns = 0.0;
  bit abort_traffic = 0;
  // Result ready: 0 always high, 1 random, 2 set by the test
  int res_mode    = 0;
  int res_percent = 50;
  initial forever begin
    @(posedge core_clk);
    #1;
    if (res_mode == 1)
      want_res_ready = ($urandom_range(99) < res_percent);
    else if (res_mode == 0)
      want_res_ready = 1'b1;
  end

  // Inputs as the tests want them, copied onto the ports two nanoseconds after
  // an edge. Only these processes write the ports: a port written straight from
  // a class method was seen to leave combinational logic behind it stale in one
  // simulator. A timed run of the routed netlist sets +drive_ns past the clock
  // tree's insertion delay, since the port budgets count from the clock at the
  // registers and 2 ns lies inside the tree at the slow corner.
  real drive_ns = 2.0;
  initial void'($value$plusargs("drive_ns=%f", drive_ns));

  always @(posedge core_clk) begin
    #(drive_ns);
    ev_valid   = want_ev_valid;
    ev_data    = want_ev_data;
    res_ready  = want_res_ready;
    core_rst_n = want_core_rst_n;
  end

  always @(posedge ring_clk) begin
    #(drive_ns);
    ring_in_valid = want_ring_in_valid;
    ring_in_first = want_ring_in_first;
    ring_in_data  = want_ring_in_data;
    ring_rst_n    = want_ring_rst_n;
  end

  // ==========================================================================
  // Drivers and tests
  // ==========================================================================

  // The drivers and tests are methods of a class, so that each is compiled once
  // rather than copied into every call site.
  class serow_bench;

    task automatic core_step(int count = 1);
      if (count <= 0)
        return;
      repeat (count) @(posedge core_clk);
      #1;
    endtask

    task automatic ring_step(int count = 1);
      if (count <= 0)
        return;
      repeat (count) @(posedge ring_clk);
      #1;
    endtask


    task automatic core_align();
      real offset;
      offset = $realtime - core_edge_ns - 1.0;
      if (offset > 0.01 || offset < -0.01)
        core_step();
    endtask

    task automatic ring_align();
      real offset;
      offset = $realtime - ring_edge_ns - 1.0;
      if (offset > 0.01 || offset < -0.01)
        ring_step();
    endtask


    // ==========================================================================
    // Event and result drivers
    // ==========================================================================


    // Offers one event and returns one nanosecond after the edge that takes it.
    // It waits on the sample count rather than on the sample event, because in
    // one simulator a wait on the event that began just after an edge resumed
    // at once and recorded the transfer one cycle early.
    task automatic send(bit [31:0] word);
      longint sampled;
      core_align();
      want_ev_data  = word;
      want_ev_valid = 1'b1;
      sampled = core_cycle;
      forever begin
        wait (core_cycle != sampled);
        sampled = core_cycle;
        if (ev_ready === 1'b1)
          break;
      end
      last_transfer    = core_cycle;
      last_transfer_ns = core_sample_ns + 0.25;
      @(posedge core_clk);
      #1;
      want_ev_valid = 1'b0;

      // Recorded edge against the monitor's
      if (port_transfer != last_transfer || port_word != word)
        fail($sformatf("bench: send recorded event %08h at cycle %0d, the port took %08h at cycle %0d", word,
                       last_transfer, port_word, port_transfer));
    endtask


    task automatic send_all(bit [31:0] words[$], int gap_percent = 0, int gap_max = 0);
      foreach (words[k]) begin
        if (abort_traffic)
          return;
        send(words[k]);
        if (gap_percent > 0 && $urandom_range(99) < gap_percent)
          core_step($urandom_range(gap_max, 1));
      end
    endtask

    task automatic start_frame(int number);
      send(start_event(number));
    endtask

    task automatic end_frame();
      send(end_event());
    endtask

    task automatic wait_results(longint limit = 40000 * SIZE_SCALE);
      longint start;
      start = core_cycle;
      while (expected.size() > 0 || slice.in_frame) begin
        core_step();
        if (core_cycle - start > limit) begin
          fail($sformatf("time-out: %0d frames still waiting for results", expected.size()));
          return;
        end
      end
    endtask

    task automatic wait_ready(longint limit = 40000 * SIZE_SCALE);
      longint start;
      start = core_cycle;
      while (ev_ready !== 1'b1) begin
        core_step();
        if (core_cycle - start > limit) begin
          fail("time-out waiting for ev_ready");
          return;
        end
      end
    endtask



    // ==========================================================================
    // Ring drivers
    // ==========================================================================

    // Drives the first bytes of a packet, with random gaps between them
    task automatic ring_drive(bit [47:0] packet, int length = 6, int gap_max = 0);
      ring_align();
      for (int k = 0; k < length; k++) begin
        want_ring_in_valid = 1'b1;
        want_ring_in_first = (k == 0);
        want_ring_in_data  = packet[8*(5 - k) +: 8];
        ring_step();
        want_ring_in_valid = 1'b0;
        want_ring_in_first = 1'b0;
        if (gap_max > 0 && k < length - 1)
          ring_step($urandom_range(gap_max));
      end
    endtask

    // One byte that belongs to no packet
    task automatic ring_stray(bit [7:0] data);
      ring_align();
      want_ring_in_valid = 1'b1;
      want_ring_in_first = 1'b0;
      want_ring_in_data  = data;
      ring_step();
      want_ring_in_valid = 1'b0;
    endtask

    // Sends one packet and returns what left the node
    task automatic ring_packet(bit [47:0] packet, output bit [47:0] back, input int gap_max = 0);
      int waited;
      returned.delete();
      ring_drive(packet, 6, gap_max);
      ring_step();
      waited = 0;
      while (returned.size() == 0 && waited < 4) begin
        ring_step();
        waited++;
      end
      if (returned.size() == 0) begin
        fail($sformatf("ring packet %012h did not come back", packet));
        back = 0;
        return;
      end
      back = returned.pop_front();
    endtask

    task automatic ring_write_reg(bit [7:0] address, bit [31:0] data, int hop = 0, int gap_max = 0);
      bit [47:0] back;
      ring_packet({4'(hop), 4'h1, address, data}, back, gap_max);
    endtask

    task automatic ring_read_reg(bit [7:0] address, output bit [31:0] data, input int hop = 0, input int gap_max = 0);
      bit [47:0] back;
      ring_packet({4'(hop), 4'h2, address, 32'h0}, back, gap_max);
      data = back[31:0];
      if (hop == 0 && back[47:40] != 8'h0A)
        fail($sformatf("read of %02h came back with byte 0 %02h, not 0A", address, back[47:40]));
      if (hop == 0 && address == REG_STATE)
        note_state(data);
    endtask

    // A STATE read shows when a pending transfer has ended
    function automatic void note_state(bit [31:0] value);
      if (apply_pending && !value[0]) begin
        serow_config kept[$];
        apply_pending = 0;
        kept.push_back(applied);
        set_possible(kept);
      end
      if (bist_pending && !value[1])
        bist_pending = 0;
    endfunction

    task automatic poll_state(int bit_index, longint limit_ring = 2000 * SIZE_SCALE);
      bit [31:0] value;
      longint start;
      start = ring_cycle;
      forever begin
        ring_read_reg(REG_STATE, value);
        if (!value[bit_index])
          return;
        if (ring_cycle - start > limit_ring) begin
          fail($sformatf("STATE bit %0d still set after %0d ring cycles", bit_index, limit_ring));
          return;
        end
      end
    endtask

    // Writes the registers that differ from the master copy
    task automatic write_master(serow_config target);
      for (int address = 0; address < 16; address++)
        if (serow_config::writable(8'(address)) && master.read(8'(address)) != target.read(8'(address)))
          ring_write_reg(8'(address), target.read(8'(address)));
    endtask

    // Writes the registers that differ, applies and waits for the core to load
    task automatic configure(serow_config target, bit wait_load = 1);
      write_master(target);
      ring_write_reg(REG_CONTROL, 32'h1);
      if (wait_load)
        poll_state(0);
    endtask

    task automatic expect_register(bit [7:0] address, bit [31:0] value, string where);
      bit [31:0] data;
      ring_read_reg(address, data);
      if (data !== value)
        fail($sformatf("%s: register %02h reads %08h, expected %08h", where, address, data, value));
    endtask

    // Status counted in the core, read once the mirror has followed
    task automatic check_status(string where);
      bit [31:0] data;
      ring_step(MIRROR_CYCLES + 8);
      expect_register(REG_FRAMES, 32'(slice.frames), where);
      if (drop_bin_spread > 0) begin
        // Frames that matched both configurations leave drop_bin open by the photons
        // that only one of them drops; the value read settles it
        ring_read_reg(REG_DROPS_A, data);
        if (int'(data[23:16]) >= slice.drop_bin && int'(data[23:16]) <= slice.drop_bin + drop_bin_spread)
          slice.drop_bin = int'(data[23:16]);
        drop_bin_spread = 0;
      end
      expect_register(REG_DROPS_A, slice.drops_a(), where);
      expect_register(REG_DROPS_B, {8'(drops_bist), 8'(drops_apply), slice.drops_b_core()}, where);
      expect_register(REG_BIST, {14'd0, 1'b0, bist_done, 16'd0}, where);
      ring_read_reg(REG_STATE, data);
      if (data !== {28'd0, core_ready_model, applied_valid, bist_pending, apply_pending})
        fail($sformatf("%s: STATE reads %08h, expected %08h", where, data,
                       {28'd0, core_ready_model, applied_valid, bist_pending, apply_pending}));
    endtask

    // ==========================================================================
    // Resets
    // ==========================================================================

    task automatic power_up();
      want_core_rst_n = 1'b0;
      want_ring_rst_n = 1'b0;
      ring_step(4);
      want_ring_rst_n = 1'b1;
      core_step(8);
      want_core_rst_n = 1'b1;
      core_step(4);
      wait_ready(CLEAR_CYCLES + 4000);
      core_step();
    endtask

    // Asserts the core reset between edges, holds it for some cycles and releases it
    task automatic core_reset(int hold = 6);
      core_align();
      want_core_rst_n = 1'b0;
      core_step(hold);
      want_core_rst_n = 1'b1;
      core_step();
    endtask

    // Returns where a byte driven next is sampled at the edge on which the release takes effect
    task automatic ring_reset(int hold = 3);
      ring_align();
      want_ring_rst_n = 1'b0;
      ring_step(hold);
      want_ring_rst_n = 1'b1;
      ring_step(2);
    endtask

    // ==========================================================================
    // Traffic helpers
    // ==========================================================================

    function automatic void add_pulse(ref bit [31:0] words[$], input int h, input int centre, input int size,
                                      input int scale = 1, input int shape_kind = 0);
      int shape[4];
      case (shape_kind)
        1:       shape = '{20, 40, 20, 0};
        2:       shape = '{2, 8, 8, 2};
        default: shape = '{10, 40, 40, 10};
      endcase
      for (int k = 0; k < 4; k++)
        for (int c = 0; c < shape[k] * scale; c++)
          words.push_back(photon_event(h / 3, h % 3, (centre - 1 + k + size) % size));
    endfunction

    function automatic void add_noise(ref bit [31:0] words[$], input int count, input serow_config cfg,
                                      input int limit = BINS);
      for (int k = 0; k < count; k++) begin
        int h;
        int size;
        h = $urandom_range(BANKS - 1);
        size = cfg.nbins[h % 3];
        if (size > limit)
          size = limit;
        words.push_back(photon_event(h / 3, h % 3, $urandom_range(size - 1)));
      end
    endfunction

    function automatic void shuffle(ref bit [31:0] words[$]);
      for (int k = words.size() - 1; k > 0; k--) begin
        int other;
        bit [31:0] swap;
        other = $urandom_range(k);
        swap = words[k];
        words[k] = words[other];
        words[other] = swap;
      end
    endfunction

    // Puts one event at a random place, checking that the list grew by one
    function automatic void insert_randomly(ref bit [31:0] words[$], input bit [31:0] word);
      int length;
      length = words.size();
      words.insert($urandom_range(length), word);
      if (words.size() != length + 1)
        fail($sformatf("bench: inserting into %0d events left %0d", length, words.size()));
    endfunction

    // Reorders photons so that consecutive events go to different banks where possible
    function automatic void interleave(ref bit [31:0] words[$]);
      bit [31:0] source[$];
      int rank[BANKS];
      int longest;
      int slot[];
      source = words;
      longest = 0;
      foreach (rank[h])
        rank[h] = 0;
      foreach (source[k]) begin
        int h;
        h = 3 * int'(source[k][29:28]) + int'(source[k][27:26]);
        rank[h]++;
        if (rank[h] > longest)
          longest = rank[h];
      end
      slot = new[longest * BANKS];
      foreach (slot[k])
        slot[k] = -1;
      foreach (rank[h])
        rank[h] = 0;
      foreach (source[k]) begin
        int h;
        h = 3 * int'(source[k][29:28]) + int'(source[k][27:26]);
        slot[rank[h] * BANKS + h] = k;
        rank[h]++;
      end
      words.delete();
      foreach (slot[k])
        if (slot[k] >= 0)
          words.push_back(source[slot[k]]);
      if (words.size() != source.size())
        fail($sformatf("bench: interleaving kept %0d of %0d events", words.size(), source.size()));
    endfunction

    task automatic run_frame(int number, bit [31:0] words[$], int gap_percent = 0, int gap_max = 0);
      start_frame(number);
      send_all(words, gap_percent, gap_max);
      end_frame();
    endtask

    function automatic serow_config random_config();
      serow_config cfg;
      int pool[$];
      cfg = new();
      for (int k = 0; k < TAPS; k++)
        cfg.coef[k] = $urandom_range(12) - 2;
      cfg.coef[3] = $urandom_range(20, 8);
      cfg.coef[4] = $urandom_range(20, 8);
      cfg.delay = $urandom_range(15);
      while (pool.size() < 3) begin
        int size;
        bit fresh;
        size = $urandom_range(BINS, MIN_BINS);
        fresh = 1;
        foreach (pool[k])
          if (pool[k] == size)
            fresh = 0;
        if (fresh)
          pool.push_back(size);
      end
      foreach (pool[k])
        cfg.nbins[k] = pool[k];
      for (int p = 0; p < PERIODS; p++)
        cfg.thresh[p] = $urandom_range(1500, 200);
      cfg.tol = $urandom_range(6);
      cfg.hyp = $urandom_range(7);
      cfg.min_score = $urandom_range(2);
      return cfg;
    endfunction

    // ==========================================================================
    // Tests
    // ==========================================================================

  `include "serow_tests.svh"

    task automatic finish_run();
      if (expected.size() > 0)
        fail($sformatf("%0d frames still expected at the end of the run", expected.size()));
      if (ring_bytes_checked == 0)
        fail("no ring byte was checked");
      $display("[%0d] %0d frames checked, %0d photons taken, %0d ring bytes checked", core_cycle, frames_checked,
               photons_taken, ring_bytes_checked);
      if (min_rate >= 0)
        $display("FIGURE events_per_kcycle %0d", min_rate);
      if (latency_valid && max_latency >= 0)
        $display("FIGURE latency_cycles %0d", max_latency);
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL (%0d errors)", errors);
      $finish;
    endtask

  endclass

  serow_bench bench;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    slice    = new();
    defaults = new();
    master   = new();
    applied  = new();
    begin
      serow_config kept[$];
      kept.push_back(defaults);
      set_possible(kept);
    end
    $display("serow_tb: test %s, seed %0d, core period %0.3f ns", test_name, seed, core_period);
    bench = new();
    bench.run_test();
    bench.finish_run();
  end


endmodule
