// ============================================================================
// serow_tests.svh
// Test sequences of the serow_rue and serow_rue_lr testbench
// ============================================================================

    // ==========================================================================
    // Traffic patterns
    // ==========================================================================

    // Pulse whose filter peak lands at position b under the reset coefficients
    function automatic void plant(ref bit [31:0] words[$], input int h, input int position, input serow_config cfg,
                                  input int scale = 1, input int shape_kind = 0);
      int size;
      size = cfg.nbins[h % 3];
      add_pulse(words, h, (position + cfg.delay - 4 + 2 * size) % size, size, scale, shape_kind);
    endfunction

    function automatic void plant_target(ref bit [31:0] words[$], input int m, input int range, input serow_config cfg,
                                         input int scale = 1, input int periods = 3'b111);
      for (int p = 0; p < PERIODS; p++)
        if (periods[p])
          plant(words, 3 * m + p, range % cfg.nbins[p], cfg, scale);
    endfunction

    function automatic void random_traffic(ref bit [31:0] words[$], input serow_config cfg, input int targets,
                                           input int noise, input int limit = BINS);
      for (int t = 0; t < targets; t++) begin
        int m;
        int range;
        int periods;
        int scale;
        m = $urandom_range(MACROPIXELS - 1);
        range = $urandom_range((cfg.hyp + 1) * cfg.nbins[0] - 1);
        periods = $urandom_range(7) | 1;
        scale = $urandom_range(3, 1);
        for (int p = 0; p < PERIODS; p++)
          if (periods[p]) begin
            int size;
            int centre;
            size = cfg.nbins[p];
            centre = (range % size + cfg.delay - 4 + 2 * size) % size;
            if (size <= limit || (centre >= 1 && centre + 2 < limit))
              add_pulse(words, 3 * m + p, centre, (size < limit) ? size : limit, scale);
          end
      end
      add_noise(words, noise, cfg, limit);
      shuffle(words);
    endfunction

    // Peak-load event: every bank in turn, alternating two words whose bins differ in most bits
    function automatic bit [31:0] workload_event(int index, int word_a, int word_b, bit only_b);
      int order[BANKS];
      int h;
      int word;
      order = '{0, 7, 2, 9, 4, 11, 6, 1, 8, 3, 10, 5};
      h = order[index % BANKS];
      if (only_b)
        return photon_event(h / 3, h % 3, 4 * word_b + (index / BANKS) % 4);
      word = ((index % 2) ^ ((index / BANKS) % 2)) ? word_b : word_a;
      return photon_event(h / 3, h % 3, 4 * word + (index / (2 * BANKS)) % 4);
    endfunction

    // ==========================================================================
    // low_counts: one photon a cycle over all banks, counts 205 to 306
    // ==========================================================================

    task automatic test_low_counts();
      real scan_ns;
      watchdog_cycles = 90000;
      power_up();
      measure_rate = 1;
      for (int frame = 0; frame < 2; frame++) begin
        int     word_a;
        int     word_b;
        longint first_edge;
        longint last_edge;
        real    first_ns;
        real    last_ns;
        word_a = (frame == 0) ? 'h55 : 'h33;
        word_b = (frame == 0) ? 'hAA : 'hCC;
        start_frame(frame + 1);

        // Build-up: both words to 205 a bin, then word B to 256 a bin
        for (int g = 0; g < 19680; g++)
          send(workload_event(g, word_a, word_b, 0));
        for (int g = 0; g < 2448; g++)
          send(workload_event(g, word_a, word_b, 1));

        // Sustained part: word A counts 205 to 255 against word B counts 256 to 306
        for (int g = 0; g < 4800; g++) begin
          send(workload_event(g, word_a, word_b, 0));
          if (g == 0) begin
            first_edge = last_transfer;
            first_ns   = last_transfer_ns;
          end
        end
        last_edge = last_transfer;
        last_ns   = last_transfer_ns;
        end_frame();
        if (frame == 0)
          scan_ns = last_transfer_ns + SCAN_DELAY * core_period_run;

        if (last_edge - first_edge + 1 != 4800)
          fail($sformatf("sustained part took %0d cycles for 4800 photons", last_edge - first_edge + 1));
        if (frame == 0) begin
          $display("FIGURE power_from_ns %0d", longint'($floor(first_ns)));
          $display("FIGURE power_to_ns %0d", longint'($ceil(last_ns)));
        end
      end
      wait_results();
      if (min_rate != 1000)
        fail($sformatf("workload took %0d photons per 1,000 cycles, not 1,000", min_rate));
      check_status("workload");

      // Frame scan of the first frame, S = T + 32 for 12,288 / LANES cycles
      $display("FIGURE scan_from_ns %0d", longint'($floor(scan_ns)));
      $display("FIGURE scan_to_ns %0d", longint'($ceil(scan_ns + (SCAN_CYCLES / lanes) * core_period_run)));
    endtask

    // ==========================================================================
    // workload: one photon a cycle over all banks, counts toggling every bit
    // ==========================================================================

    // Event of the build-up or the window. Word A is counted to 65,535 in all
    // four slots during the build-up. In the window a bank alternates between
    // word A and word B, and the banks at odd places of the order start with
    // word B, so that consecutive photons differ in their bins. The slot table
    // changes the slot at every visit, gives each word every slot, and the
    // queue entry that a visit loads held the complementary slot before.
    function automatic bit [31:0] peak_event(longint index);
      int        order[BANKS];
      int        slots[8];
      int        position;
      int        h;
      int        word;
      longint    round;
      longint    visit;
      bit [31:0] value;
      order    = '{0, 10, 2, 9, 8, 4, 6, 5, 7, 3, 1, 11};
      slots    = '{0, 3, 1, 2, 3, 0, 2, 1};
      position = int'(index % BANKS);
      round    = index / BANKS;
      h        = order[position];
      if (round < BUILD_VISITS)
        return photon_event(h / 3, h % 3, 4 * PEAK_WORD_A + int'(round % 4));
      visit = round - BUILD_VISITS + position % 2;
      word  = (visit % 2 == 0) ? PEAK_WORD_A : PEAK_WORD_B;
      value = photon_event(h / 3, h % 3, 4 * word + slots[visit % 8]);
      if (index % 2 == 1)
        value |= (32'd1 << EV_BIN_LSB) - 1;
      return value;
    endfunction

    // The built-up counts go into the model here, and into the macro arrays
    // through a check of the project that answers preload_request. The bench
    // itself never writes the arrays.
    task automatic preload_counts();
      int waited;
      for (int h = 0; h < BANKS; h++)
        for (int slot = 0; slot < 4; slot++)
          slice.open.count[h][4 * PEAK_WORD_A + slot] = BUILT_COUNT;
      preload_request = 1'b1;
      waited = 0;
      while (preloads_done < BANKS && waited < PRELOAD_LIMIT) begin
        core_step();
        waited++;
      end
      if (preloads_done != BANKS)
        fail($sformatf("+preloaded: %0d of %0d arrays loaded after %0d cycles", preloads_done, BANKS, waited));
    endtask

    task automatic test_workload();
      longint    index;
      longint    first_edge;
      longint    last_edge;
      real       first_ns;
      real       last_ns;
      real       scan_ns;
      bit [31:0] word;
      serow_config cfg;
      watchdog_cycles = BUILD_EVENTS + 40000;
      power_up();

      // At 2,048 bins word A holds bins 1,364 to 1,367, beyond the bin counts
      // that reset leaves, so the three counts are raised above it first.
      if (BINS > 1024) begin
        cfg = new();
        cfg.nbins[0] = BINS;
        cfg.nbins[1] = BINS - 1;
        cfg.nbins[2] = BINS - 2;
        configure(cfg);
      end
      measure_rate = 1;
      start_frame(1);
      index = 0;
      if ($test$plusargs("preloaded")) begin
        preload_counts();
        index = BUILD_EVENTS;
      end

      // Build-up and window back to back, one photon at every edge. The loop
      // does no more than the monitor needs, since it runs 3.1 million times.
      core_align();
      want_ev_valid = 1'b1;
      first_edge = -1;
      first_ns = 0.0;
      while (index < BUILD_EVENTS + WINDOW_EVENTS) begin
        word = peak_event(index);
        want_ev_data = word;
        @(posedge core_clk);
        #1;
        if (port_transfer == core_cycle && port_word == word) begin
          if (index == BUILD_EVENTS) begin
            first_edge  = core_cycle;
            first_ns    = core_sample_ns + 0.25;
            peak_window = 1'b1;
          end
          index++;
        end
      end
      last_edge = core_cycle;
      last_ns   = core_sample_ns + 0.25;
      want_ev_valid = 1'b0;
      peak_window   = 1'b0;
      if (last_edge - first_edge + 1 != WINDOW_EVENTS)
        fail($sformatf("window took %0d cycles for %0d photons", last_edge - first_edge + 1, WINDOW_EVENTS));
      $display("FIGURE power_from_ns %0d", longint'($floor(first_ns)));
      $display("FIGURE power_to_ns %0d", longint'($ceil(last_ns)));

      // Arrays against the model once the pipeline has drained
      core_step(DRAIN_CYCLES);
      arrays_request = 1'b1;
      core_step();
      end_frame();
      scan_ns = last_transfer_ns + SCAN_DELAY * core_period_run;
      wait_results();
      if (min_rate != 1000)
        fail($sformatf("workload took %0d photons per 1,000 cycles, not 1,000", min_rate));
      check_status("workload");

      // Frame scan, S = T + 32 for 12,288 / LANES cycles
      $display("FIGURE scan_from_ns %0d", longint'($floor(scan_ns)));
      $display("FIGURE scan_to_ns %0d", longint'($ceil(scan_ns + (SCAN_CYCLES / lanes) * core_period_run)));
    endtask

    // ==========================================================================
    // saturate: one bank at its limit, frame ends behind full and idle banks
    // ==========================================================================

    task automatic test_saturate();
      serow_config cfg;
      bit [31:0] words[$];
      bit [31:0] burst[$];
      watchdog_cycles = 60000;
      power_up();
      measure_rate = 1;
      cfg = new();

      // Frame 1: bank 0 takes every photon after a few others, frame end behind its full queue
      step("Frame 1: bank 0 takes every photon after a few others, frame end behind its full queue");
      plant(words, 1, 3372 % 1000, cfg);
      plant(words, 2, 3372 % 900, cfg);
      interleave(words);
      plant(burst, 0, 300, cfg, 10);
      plant(burst, 0, 700, cfg, 5);
      for (int k = 0; k < 1000; k++)
        burst.push_back(photon_event(0, 0, $urandom_range(cfg.nbins[0] - 1)));
      shuffle(burst);
      words = {words, burst};
      run_frame(1, words);
      wait_results();

      // Frame 2: N0 = 1001, late bursts into bins N-7 to N-1 of both first-slot histograms
      step("Frame 2: N0 = 1001, late bursts into bins N-7 to N-1 of both first-slot histograms");
      cfg.nbins[0] = 1001;
      configure(cfg);
      words.delete();
      burst.delete();
      for (int m = 1; m < MACROPIXELS; m++)
        plant_target(words, m, 1500 * m + 77, cfg, m);
      add_noise(words, 400, cfg);
      interleave(words);
      add_pulse(burst, 1, 997, 1000, 3);
      add_pulse(burst, 0, 998, 1001, 4);
      add_pulse(burst, 0, 1000 - 4, 1001, 1);
      words = {words, burst};
      run_frame(2, words);
      wait_results();

      // Frame 3: every bank idle when the frame end is taken
      step("Frame 3: every bank idle when the frame end is taken");
      words.delete();
      random_traffic(words, cfg, 6, 300);
      start_frame(3);
      send_all(words);
      core_step(300);
      end_frame();
      wait_results();
      check_status("saturate");
    endtask

    // ==========================================================================
    // full_queue: the port closes behind a full bank queue and opens again
    // ==========================================================================

    // Moves the photons of one histogram to the end of another list
    function automatic void take_bank(ref bit [31:0] words[$], ref bit [31:0] from[$], input int h);
      bit [31:0] rest[$];
      foreach (from[k])
        if (3 * int'(from[k][29:28]) + int'(from[k][27:26]) == h)
          words.push_back(from[k]);
        else
          rest.push_back(from[k]);
      from = rest;
    endfunction

    task automatic test_full_queue();
      serow_config cfg;
      bit [31:0] pulses[$];
      bit [31:0] words[$];
      bit [31:0] major[$];
      bit [31:0] minor[$];
      longint    held_before;
      watchdog_cycles = 30000;
      power_up();
      cfg = new();
      held_before = hold_cycles;
      plant_target(pulses, 0, 1234, cfg, 2);
      plant_target(pulses, 1, 2345, cfg, 2);
      plant_target(pulses, 2, 4321, cfg, 2);
      plant_target(pulses, 3, 5678, cfg, 2);
      start_frame(41);

      step("Banks 3, 4 and 5 one after the other, each alone and back to back");
      for (int h = 3; h < 6; h++) begin
        words.delete();
        take_bank(words, pulses, h);
        send_all(words);
      end

      step("Two photons for bank 7 to one for bank 6");
      major.delete();
      minor.delete();
      take_bank(major, pulses, 7);
      take_bank(minor, pulses, 6);
      words.delete();
      foreach (major[k]) begin
        words.push_back(major[k]);
        if (k % 2 == 1 && minor.size() > 0)
          words.push_back(minor.pop_front());
      end
      words = {words, minor};
      send_all(words);

      step("Bank 8 alone with gaps of one to three cycles");
      words.delete();
      take_bank(words, pulses, 8);
      send_all(words, 30, 3);

      step("Photons for banks 10 and 11 behind bursts into bank 9");
      major.delete();
      minor.delete();
      take_bank(major, pulses, 9);
      take_bank(minor, pulses, 10);
      take_bank(minor, pulses, 11);
      shuffle(minor);
      words.delete();
      foreach (major[k]) begin
        words.push_back(major[k]);
        if (k % 12 == 11 && minor.size() > 0)
          words.push_back(minor.pop_front());
      end
      words = {words, minor};
      send_all(words);

      step("Banks 1 and 2, then the frame end behind bank 0 alone");
      words.delete();
      take_bank(words, pulses, 1);
      take_bank(words, pulses, 2);
      take_bank(words, pulses, 0);
      if (pulses.size() != 0)
        fail($sformatf("bench: %0d photons of the frame left unsent", pulses.size()));
      send_all(words);
      end_frame();
      wait_results();

      $display("[%0d] ev_ready checked low in %0d cycles after the head waited for a full queue", core_cycle,
               hold_cycles - held_before);
      if (hold_cycles == held_before)
        fail("bench: no head waited for a full queue, so the hold rule was not checked");
      check_status("full_queue");
    endtask

    // ==========================================================================
    // same_word: back-to-back events on one bin and one word, and at saturation
    // ==========================================================================

    task automatic test_same_word();
      serow_config cfg;
      bit [31:0] words[$];
      int        saturated_before;
      watchdog_cycles = 170000;
      power_up();
      measure_rate = 1;
      step("Small counts: bursts into one word of each bank, at distances 1 to 4");
      start_frame(9);
      for (int h = 0; h < BANKS; h++) begin
        int base;
        int other;
        base = 4 * $urandom_range(120, 2);
        other = (h + 5) % BANKS;
        words = '{photon_event(h/3, h%3, base), photon_event(h/3, h%3, base),
                  photon_event(h/3, h%3, base + 1), photon_event(h/3, h%3, base),
                  photon_event(h/3, h%3, base), photon_event(h/3, h%3, base + 1),
                  photon_event(h/3, h%3, base + 3), photon_event(h/3, h%3, base + 2),
                  photon_event(h/3, h%3, base + 1), photon_event(h/3, h%3, base),
                  photon_event(h/3, h%3, base + 4), photon_event(h/3, h%3, base),
                  photon_event(h/3, h%3, base + 4)};
        send_all(words);
        for (int distance = 1; distance <= 4; distance++)
          for (int k = 0; k < 6; k++) begin
            send(photon_event(h/3, h%3, base + $urandom_range(3)));
            for (int gap = 1; gap < distance; gap++)
              send(photon_event(other/3, other%3, 4 * $urandom_range(100, 10)));
          end
        words.delete();
        for (int k = 0; k < 40; k++)
          words.push_back(photon_event(h/3, h%3, base + $urandom_range(7)));
        send_all(words);
      end
      end_frame();
      wait_results();

      // Steep coefficients and no delay: a saturated bin beside 600 counts gives
      // a filter output above 2^23 next to a slightly lower one, so a picker that
      // loses a high bit reports a peak one bin off. Period-0 spikes of
      // macropixels 1 and 2 aim at that bin and at its neighbour with TOL 0.
      cfg = new();
      cfg.coef = '{127, 127, 60, 30, 10, 0, 0, 0};
      cfg.delay = 0;
      cfg.tol = 0;
      cfg.hyp = 1;
      cfg.min_score = 0;
      configure(cfg);
      step("Counts up to 65,533 in one bin of banks 5 and 8, each at its own limit");
      start_frame(10);
      for (int k = 0; k < 65533; k++) begin
        send(photon_event(1, 2, 400));
        send(photon_event(2, 2, 200));
      end
      for (int k = 0; k < 600; k++) begin
        send(photon_event(1, 2, 399));
        send(photon_event(2, 2, 199));
      end

      step("Across saturation, back to back in both orders");
      words = '{photon_event(1, 2, 400), photon_event(1, 2, 401), photon_event(1, 2, 400),
                photon_event(1, 2, 400), photon_event(1, 2, 401), photon_event(1, 2, 400),
                photon_event(1, 2, 400), photon_event(1, 2, 401)};
      send_all(words);
      words = '{photon_event(2, 2, 200), photon_event(2, 2, 200), photon_event(2, 2, 200),
                photon_event(2, 2, 201), photon_event(2, 2, 200), photon_event(2, 2, 201),
                photon_event(2, 2, 200), photon_event(2, 2, 200)};
      send_all(words);
      for (int k = 0; k < 8; k++) begin
        send(photon_event(1, 2, 400 + (k % 2)));
        send(photon_event(2, 2, 200 + (k % 2)));
      end

      // Spikes at the saturated bin (j = 0) and at the bin after it (j = 1, 1024 - 900 = 124 on)
      words.delete();
      for (int k = 0; k < 100; k++) begin
        words.push_back(photon_event(1, 0, 400));
        words.push_back(photon_event(1, 0, 401 - 124));
        words.push_back(photon_event(2, 0, 200));
        words.push_back(photon_event(2, 0, 201 - 124));
      end
      saturated_before = saturated_words;
      send_all(words);
      end_frame();
      wait_results();
      if (saturated_words != saturated_before + 4)
        fail($sformatf("bench: %0d words of frame 10 carry the saturated bit, not both of macropixels 1 and 2",
                       saturated_words - saturated_before));
      check_status("same_word");
    endtask

    // ==========================================================================
    // saturated_bit: one macropixel saturated in one period, the others not
    // ==========================================================================

    task automatic test_saturated_bit();
      serow_config cfg;
      bit [31:0] targets[$];
      int        saturated_before;
      watchdog_cycles = 310000;
      power_up();
      cfg = new();

      // Two returns in every macropixel but macropixel 2, whose second word is
      // empty and keeps the bit at zero in frame 51. No pulse reaches the bins
      // counted to 65,534 and 65,535.
      for (int m = 0; m < MACROPIXELS; m++) begin
        plant_target(targets, m, 1500 * m + 377, cfg, 2);
        if (m != 2)
          plant_target(targets, m, 1500 * m + 2811, cfg, 1);
      end
      shuffle(targets);

      step("Bin 999 of bank 7 to 65,535 and bin 0 of bank 5 to 65,534");
      saturated_before = saturated_words;
      start_frame(51);
      send_all(targets);
      for (int k = 0; k < 65534; k++) begin
        send(photon_event(2, 1, 999));
        send(photon_event(1, 2, 0));
      end
      send(photon_event(2, 1, 999));
      end_frame();
      wait_results();
      if (saturated_words != saturated_before + 1)
        fail($sformatf("bench: %0d words of frame 51 carry the saturated bit, not the first of macropixel 2",
                       saturated_words - saturated_before));

      step("Next frame with the same returns and no saturated count");
      saturated_before = saturated_words;
      run_frame(52, targets);
      wait_results();
      if (saturated_words != saturated_before)
        fail("bench: a word of frame 52 carries the saturated bit");

      // Period 0, which neither frame 51 nor same_word brings to 65,535. Bin 0
      // of bank 0 is the first count that the scan reads, just after the clear.
      step($sformatf("Bin 0 of bank 0 to 65,535 and bin %0d of bank 9 to 65,534", cfg.nbins[0] - 1));
      saturated_before = saturated_words;
      start_frame(53);
      send_all(targets);
      for (int k = 0; k < 65534; k++) begin
        send(photon_event(0, 0, 0));
        send(photon_event(3, 0, cfg.nbins[0] - 1));
      end
      send(photon_event(0, 0, 0));
      end_frame();
      wait_results();
      if (saturated_words != saturated_before + 2)
        fail($sformatf("bench: %0d words of frame 53 carry the saturated bit, not both of macropixel 0",
                       saturated_words - saturated_before));
      check_status("saturated_bit");
    endtask

    // ==========================================================================
    // wrap: returns at bins 0, 1, N-2 and N-1 of every period
    // ==========================================================================

    function automatic int wrap_position(int size, int index);
      case (index % 4)
        0: return 0;
        1: return 1;
        2: return size - 2;
        default: return size - 1;
      endcase
    endfunction

    function automatic int circular_distance(int a, int b, int size);
      int d;
      d = (a > b) ? a - b : b - a;
      return (size - d < d) ? size - d : d;
    endfunction

    // Period-0 peak whose candidate at some hypothesis lands exactly on a position of
    // period p, so that with TOL 0 its score shows whether that peak was found. The
    // period-0 positions already taken are kept as m * 2 * BINS + position.
    function automatic void probe(ref bit [31:0] words[$], ref int used[$], input int m, input int p,
                                  input int position, input serow_config cfg, input int scale);
      for (int j = 0; j <= cfg.hyp; j++) begin
        int start;
        bit clear;
        start = ((position - j * cfg.nbins[0]) % cfg.nbins[p] + cfg.nbins[p]) % cfg.nbins[p];
        if (start >= cfg.nbins[0])
          continue;
        clear = 1;
        foreach (used[k])
          if (used[k] / (2 * BINS) == m && circular_distance(start, used[k] % (2 * BINS), cfg.nbins[0]) < 12)
            clear = 0;
        if (!clear)
          continue;
        used.push_back(2 * BINS * m + start);
        plant(words, 3 * m, start, cfg, scale);
        return;
      end
    endfunction

    task automatic test_wrap();
      serow_config cfg;
      watchdog_cycles = 100000;
      power_up();
      measure_rate = 0;
      for (int frame = 0; frame < 3; frame++) begin
        bit [31:0] words[$];
        cfg = new();
        if (frame == 1) begin
          cfg.nbins = '{1000, 1024, 513};
          cfg.delay = 0;
        end
        if (frame == 2) begin
          cfg.nbins = '{1001, 997, 512};
          cfg.delay = 7;
          cfg.coef  = '{1, 2, 5, 9, 9, 5, 2, 1};
          cfg.tol   = 3;
        end
        configure(cfg);

        // Filter review case: 20/40/20 returns centred at bins 998 and 999 of N0 = 1000
        if (frame == 1) begin
          add_pulse(words, 6, 998, 1000, 2, 1);
          add_pulse(words, 9, 999, 1000, 2, 1);
        end
        for (int m = 0; m < MACROPIXELS; m++) begin
          int range;
          range = wrap_position(cfg.nbins[0], m + frame) + ((m + 2 * frame) % 8) * cfg.nbins[0];
          plant_target(words, m, range, cfg, 2, (frame == 1 && m >= 2) ? 3'b110 : 3'b111);
          // Positions at the wrap, or with DELAY 7 peak bins N-1 and 0, in periods 1 and 2
          for (int p = 1; p < PERIODS; p++) begin
            int size;
            int spot;
            size = cfg.nbins[p];
            if (frame == 2)
              spot = (size - 1 - cfg.delay + (m + p) % 2) % size;
            else
              spot = wrap_position(size, m + frame + p);
            if (circular_distance(spot, range % size, size) > 12)
              plant(words, 3 * m + p, spot, cfg, 1);
          end
        end
        add_noise(words, 200, cfg);
        shuffle(words);
        run_frame(20 + frame, words);
        wait_results();
      end

      // Peaks exactly at bin 0 in one lane and at bin N-1 in the other, then swapped,
      // with the position of bin 0 at 0 and at N-1
      for (int frame = 3; frame < 5; frame++) begin
        bit [31:0] words[$];
        int used[$];
        step($sformatf("Peaks at bins 0 and N-1, DELAY %0d", frame - 3));
        cfg = new();
        cfg.delay = frame - 3;
        cfg.tol = 0;
        cfg.min_score = 0;
        if (frame == 4)
          cfg.nbins = '{1024, 513, 700};
        configure(cfg);
        for (int h = 0; h < BANKS; h++) begin
          int size;
          int bin;
          size = cfg.nbins[h % 3];
          bin = ((h % 2) == (frame - 3)) ? 0 : size - 1;
          add_pulse(words, h, (bin - 4 + size) % size, size, 1 + h % 3);
          add_pulse(words, h, 300 + 40 * (h % 4), size, 1 + (h + frame) % 3);
          if (h % 3 == 0) begin
            used.push_back(2 * BINS * (h / 3) + (bin - cfg.delay + size) % size);
            used.push_back(2 * BINS * (h / 3) + (300 + 40 * (h % 4) - cfg.delay + size) % size);
          end else
            probe(words, used, h / 3, h % 3, (bin - cfg.delay + size) % size, cfg, 4);
        end
        add_noise(words, 100, cfg);
        shuffle(words);
        run_frame(20 + frame, words);
        wait_results();
      end

      // Single-bin spikes under the equal middle taps: the peak at N-2, N-1 or 0 has an
      // equal right neighbour, N-1 and 0 across the wrap
      for (int frame = 5; frame < 7; frame++) begin
        bit [31:0] words[$];
        int used[$];
        step($sformatf("Equal neighbours across the wrap, frame %0d", frame));
        cfg = new();
        cfg.delay = (frame == 5) ? 3 : 12;
        cfg.nbins = (frame == 5) ? '{1024, 997, 640} : '{777, 1024, 1000};
        cfg.tol = 0;
        cfg.min_score = 0;
        configure(cfg);
        for (int h = 0; h < BANKS; h++) begin
          int size;
          int bin;
          size = cfg.nbins[h % 3];
          bin = (size - (h + frame) % 3) % size;
          for (int c = 0; c < 60 + 20 * (h % 3); c++)
            words.push_back(photon_event(h / 3, h % 3, (bin - 3 + size) % size));
          add_pulse(words, h, 200 + 30 * (h % 5), size, 1 + (h + frame) % 2);
          if (h % 3 == 0) begin
            used.push_back(2 * BINS * (h / 3) + (bin - cfg.delay + size) % size);
            used.push_back(2 * BINS * (h / 3) + (200 + 30 * (h % 5) - cfg.delay + size) % size);
          end else
            probe(words, used, h / 3, h % 3, (bin - cfg.delay + size) % size, cfg, 4);
        end
        add_noise(words, 100, cfg);
        shuffle(words);
        run_frame(20 + frame, words);
        wait_results();
      end

      // A block of counts at bins N-9 to N-6 falls off across the wrap and stays above the
      // threshold up to bin 1. Its only peak is at N-4, because bin 0 beats bin 1 but not
      // bin N-1, and bin N-1 does not rise.
      begin
        bit [31:0] words[$];
        step("Falling edge across the wrap");
        cfg = new();
        cfg.thresh = '{20, 512, 512};
        cfg.min_score = 0;
        configure(cfg);
        for (int m = 0; m < MACROPIXELS; m += 2)
          for (int bin = cfg.nbins[0] - 9; bin <= cfg.nbins[0] - 6; bin++)
            for (int c = 0; c < 30; c++)
              words.push_back(photon_event(m, 0, bin));
        shuffle(words);
        run_frame(27, words);
        wait_results();
      end
      check_status("wrap");
    endtask

    // ==========================================================================
    // pairing: several candidate returns, scores, MINSCORE, TOL and HYP
    // ==========================================================================

    task automatic test_pairing();
      serow_config cfg;
      serow_config base;
      bit [31:0] words[$];
      watchdog_cycles = 200000;
      power_up();
      base = new();

      // Macropixel 0: 5,403 bins (residues 283, 403, 3, j = 5), a one-period match, an
      // unmatched strong peak and two weak ones, so that five peaks compete for four places
      plant_target(words, 0, 5403, base);
      plant_target(words, 0, 100 + 2 * base.nbins[0], base, 2, 3'b011);
      plant(words, 0, 500, base, 3);
      plant(words, 0, 700, base, 1);
      plant(words, 0, 900, base, 1);
      // Macropixel 1: two full matches, the second one stronger; residue 0 of period 1 wraps
      plant_target(words, 1, 3000, base, 1);
      plant_target(words, 1, 6500, base, 2);
      // Macropixel 2: residues 2 and 3 bins off, and a circular distance across bin 0 of period 1
      plant(words, 6, 4100 % base.nbins[0], base, 1);
      plant(words, 7, 4100 % 1000 + 2, base, 1);
      plant(words, 8, 4100 % 900 + 3, base, 1);
      plant(words, 6, 975, base, 2);
      plant(words, 7, 1, base, 1);
      plant(words, 8, 1999 % 900, base, 1);
      // Macropixel 3: no period-0 return, one below the threshold
      plant(words, 10, 250, base, 2);
      plant(words, 11, 640, base, 2);
      for (int k = 0; k < 4; k++)
        for (int c = 0; c < ((k == 1 || k == 2) ? 8 : 2); c++)
          words.push_back(photon_event(3, 0, 299 + k));
      shuffle(words);

      // The last variant leaves no period-0 peak, so every word is empty
      for (int variant = 0; variant < 5; variant++) begin
        cfg = new();
        case (variant)
          1: begin cfg.min_score = 2; cfg.tol = 3; end
          2: begin cfg.min_score = 0; cfg.tol = 0; cfg.hyp = 3; end
          3: begin cfg.thresh[0] = 1000; cfg.delay = 2; cfg.tol = 5; end
          4: begin cfg.thresh[0] = 3000; cfg.min_score = 0; end
          default: ;
        endcase
        configure(cfg);
        run_frame(100 + variant, words);
        wait_results();
      end

      // Exact matches, one hypothesis each: every rank of every macropixel matches
      // period 1 only, period 2 only, both or neither at its own j, and the ranks
      // that lead the returns rotate from frame to frame. Every fourth frame repeats
      // the one before with no period-1 peak at all, so nothing may be left over.
      // Small pulses (y = 152 a unit) keep these frames short.
      cfg = new();
      cfg.tol = 0;
      cfg.min_score = 0;
      cfg.thresh = '{100, 100, 100};
      configure(cfg);
      begin
        int positions[MACROPIXELS][PEAKS];
        int ranges[MACROPIXELS][PEAKS];
        for (int frame = 0; frame < 12; frame++) begin
          bit repeat_frame;
          repeat_frame = (frame % 4 == 3);
          step($sformatf("Exact single-hypothesis matches, frame %0d", frame));
          words.delete();
          for (int m = 0; m < MACROPIXELS; m++) begin
            for (int i = 0; i < PEAKS; i++) begin
              int mode;
              if (!repeat_frame) begin
                positions[m][i] = 40 + 240 * i + $urandom_range(150);
                ranges[m][i] = positions[m][i] + ((frame + 3 * i + m) % 8) * cfg.nbins[0];
              end
              mode = (i + frame + m) % 4;
              plant(words, 3 * m, positions[m][i], cfg, 1 + (i + frame) % 4, 2);
              if ((mode == 0 || mode == 2) && !repeat_frame)
                plant(words, 3 * m + 1, ranges[m][i] % cfg.nbins[1], cfg, 1, 2);
              if (mode == 1 || mode == 2)
                plant(words, 3 * m + 2, ranges[m][i] % cfg.nbins[2], cfg, 1, 2);
            end
            // Stronger peaks of periods 1 and 2 that match nothing fill the lists
            if (!repeat_frame)
              for (int k = 0; k < 3; k++)
                plant(words, 3 * m + 1, 15 + 330 * k + $urandom_range(20), cfg, 3, 2);
            for (int k = 0; k < 2; k++)
              plant(words, 3 * m + 2, 160 + 400 * k + $urandom_range(20), cfg, 3, 2);
          end
          shuffle(words);
          run_frame(110 + frame, words);
          wait_results();
        end
      end

      // Period-2 peaks in the first bins of a slot are found before the residues of their
      // macropixel are stored and are retested later: two in lane 1, the second at an even
      // position, and four in lane 0. A single tap with DELAY 0 keeps every peak on its own
      // bin, and with TOL 0 the period-0 peak at 782 (784) matches only at 1,806 (1,808),
      // bin 6 (8) of period 2.
      step("Retest of early period-2 peaks");
      cfg = new();
      cfg.coef = '{1, 0, 0, 0, 0, 0, 0, 0};
      cfg.delay = 0;
      cfg.thresh = '{10, 10, 10};
      cfg.tol = 0;
      cfg.min_score = 0;
      configure(cfg);
      words.delete();
      for (int m = 1; m < MACROPIXELS; m += 2)
        for (int c = 0; c < 20; c++) begin
          words.push_back(photon_event(m, 0, 782 + (m - 1)));
          words.push_back(photon_event(m, 2, 2 + (m - 1)));
          words.push_back(photon_event(m, 2, 6 + (m - 1)));
          for (int bin = 1; bin < 8; bin += 2)
            words.push_back(photon_event(m - 1, 2, bin));
        end
      shuffle(words);
      run_frame(130, words);
      wait_results();
      check_status("pairing");
    endtask

    // ==========================================================================
    // backpressure: random and long result stalls, delayed scan start
    // ==========================================================================

    task automatic test_backpressure();
      serow_config cfg;
      bit [31:0] words[$];
      watchdog_cycles = 80000;
      latency_valid = 0;
      power_up();
      cfg = new();

      // Frame 0 without back-pressure
      step("Frame 0 without back-pressure");
      random_traffic(words, cfg, 8, 300);
      run_frame(1, words);
      wait_results();

      // Frame 1: random ready
      step("Frame 1: random ready");
      res_mode = 1;
      res_percent = 40;
      words.delete();
      random_traffic(words, cfg, 8, 300);
      run_frame(2, words);
      wait_results();

      // Frames 2 and 3: results of frame 2 held in the FIFO while frame 3 ends
      step("Frames 2 and 3: results of frame 2 held in the FIFO while frame 3 ends");
      res_mode = 2;
      want_res_ready = 1'b0;
      words.delete();
      random_traffic(words, cfg, 8, 300);
      run_frame(3, words);
      words.delete();
      random_traffic(words, cfg, 3, 50);
      run_frame(4, words);
      core_step(600);
      if (expected.size() != 2 || expected[0].received != 0)
        fail("bench: frames 3 and 4 not both waiting behind the stalled result port");
      want_res_ready = 1'b1;
      core_step(3);
      want_res_ready = 1'b0;
      core_step(200);
      res_mode = 0;
      wait_results();

      // Frame 5: long stalls
      step("Frame 5: long stalls");
      res_mode = 2;
      words.delete();
      random_traffic(words, cfg, 8, 300);
      fork
        run_frame(5, words);
        begin
          while (expected.size() == 0 || expected[0].frame.number != 5)
            core_step();
          for (int k = 0; k < 20 && expected.size() > 0; k++) begin
            want_res_ready = 1'b0;
            core_step($urandom_range(400, 50));
            want_res_ready = 1'b1;
            core_step($urandom_range(3, 1));
          end
        end
      join
      res_mode = 0;
      wait_results();
      check_status("backpressure");
    endtask

    // ==========================================================================
    // malformed: every case of the drop table, and counter saturation
    // ==========================================================================

    task automatic test_malformed();
      serow_config cfg;
      bit [31:0] words[$];
      watchdog_cycles = 60000;
      power_up();
      cfg = new();

      // Between frames
      step("Between frames");
      send(photon_event(1, 1, 10));
      send(photon_event(2, 3, 1020));
      send({2'd3, 30'h1234567});
      send(end_event());
      check_status("drops between frames");

      // In a frame, mixed with good photons
      step("In a frame, mixed with good photons");
      random_traffic(words, cfg, 6, 200);
      for (int k = 0; k < 12; k++)
        insert_randomly(words, photon_event(k % 4, 3, $urandom_range(1023)));
      for (int k = 0; k < 10; k++)
        insert_randomly(words, photon_event(k % 4, 1, $urandom_range(BINS - 1, 1000)));
      for (int k = 0; k < 10; k++)
        insert_randomly(words, photon_event(k % 4, 2, $urandom_range(BINS - 1, 900)));
      for (int k = 0; k < 5; k++)
        insert_randomly(words, {2'd3, 30'($urandom)});
      for (int k = 0; k < 3; k++)
        insert_randomly(words, start_event(500 + k));
      run_frame(77, words);
      send(end_event());
      wait_results();
      check_status("drops in a frame");

      // Period-0 bins beyond N0 = 700
      step("Period-0 bins beyond N0 = 700");
      cfg.nbins[0] = 700;
      configure(cfg);
      words.delete();
      random_traffic(words, cfg, 6, 100);
      for (int k = 0; k < 40; k++)
        insert_randomly(words, photon_event(k % 4, 0, $urandom_range(BINS - 1, 700)));
      run_frame(78, words);
      wait_results();
      check_status("bins beyond N0");

      // Every counter to saturation
      step("Every counter to saturation");
      for (int k = 0; k < 300; k++)
        send({2'd3, 30'(k)});
      for (int k = 0; k < 260; k++)
        send(photon_event(0, 0, 5));
      for (int k = 0; k < 260; k++)
        send(end_event());
      words.delete();
      for (int k = 0; k < 260; k++) begin
        words.push_back(photon_event(k % 4, 3, k));
        words.push_back(photon_event(k % 4, 0, 700 + k % 300));
        words.push_back(start_event(k));
      end
      random_traffic(words, cfg, 4, 50);
      run_frame(79, words);
      wait_results();
      check_status("saturated counters");
    endtask

    // ==========================================================================
    // ring: reads, writes, hops, pass-through, apply, meeting requests
    // ==========================================================================

    task automatic test_ring();
      serow_config cfg;
      serow_config other;
      bit [31:0] words[$];
      bit [31:0] value;
      bit [47:0] back;
      watchdog_cycles = 80000;
      power_up();

      // Reset values and unlisted addresses
      step("Reset values and unlisted addresses");
      for (int address = 0; address < 24; address++) begin
        ring_read_reg(8'(address), value, 0, address % 3);
        if (serow_config::writable(8'(address)) && value !== defaults.read(8'(address)))
          fail($sformatf("register %02h reads %08h after reset, expected %08h", address, value,
                         defaults.read(8'(address))));
      end
      expect_register(8'hFF, 0, "unlisted address");
      expect_register(8'h80, 0, "unlisted address");
      check_status("after reset");

      // Writes of every writable register with random data, read back masked
      step("Writes of every writable register with random data, read back masked");
      cfg = new();
      for (int round = 0; round < 3; round++)
        for (int address = 0; address < 17; address++) begin
          bit [31:0] data;
          data = $urandom;
          if (address == REG_CONTROL)
            continue;
          ring_write_reg(8'(address), data, 0, round);
          ring_read_reg(8'(address), value, 0, round);
          if (serow_config::writable(8'(address)))
            cfg.write(8'(address), data);
          if (value !== cfg.read(8'(address)))
            fail($sformatf("register %02h reads %08h after writing %08h", address, value, data));
        end
      // Status registers are not writable
      step("Status registers are not writable");
      ring_write_reg(REG_FRAMES, 32'hFFFF_FFFF);
      ring_write_reg(REG_DROPS_A, 32'hFFFF_FFFF);
      ring_write_reg(REG_DROPS_B, 32'hFFFF_FFFF);
      ring_write_reg(REG_BIST, 32'hFFFF_FFFF);
      ring_write_reg(REG_STATE, 32'hFFFF_FFFF);
      ring_write_reg(8'h03, 32'hFFFF_FFFF);
      check_status("writes to read-only registers");

      // Other nodes' packets: hop counts, done commands and unknown commands pass unchanged
      step("Other nodes' packets: hop counts, done commands and unknown commands pass unchanged");
      for (int hop = 1; hop < 16; hop++) begin
        ring_packet({4'(hop), 4'h1, REG_TOL, 32'h0000_00AB}, back, hop % 3);
        ring_packet({4'(hop), 4'h2, REG_TOL, 32'h1234_5678}, back, 0);
        if (back[31:0] !== 32'h1234_5678)
          fail($sformatf("read with hop count %0d changed its data to %08h", hop, back[31:0]));
      end
      for (int command = 0; command < 16; command++)
        if (command != 1 && command != 2) begin
          ring_packet({4'h0, 4'(command), REG_HYP, 32'h0000_0005}, back, 1);
          if (back !== {4'h0, 4'(command), REG_HYP, 32'h0000_0005})
            fail($sformatf("packet with command %0d changed to %012h", command, back));
        end
      expect_register(REG_TOL, 32'(cfg.tol), "after other nodes' packets");
      expect_register(REG_HYP, 32'(cfg.hyp), "after other nodes' packets");

      // Stray bytes after a whole packet pass unchanged and have no effect
      step("Stray bytes after whole packets");
      for (int extra = 1; extra <= 3; extra++) begin
        ring_packet({4'h0, 4'h2, REG_TOL, 32'h0}, back);
        for (int k = 0; k < extra; k++)
          ring_stray(8'(8'h55 + k));
        ring_packet({4'h0, 4'h1, REG_HYP, 32'h0000_0002}, back, 1);
        cfg.write(REG_HYP, 32'h2);
        for (int k = 0; k < extra; k++)
          ring_stray(8'(8'h10 + k));
      end
      expect_register(REG_HYP, 32'h2, "after stray bytes");
      expect_register(REG_TOL, 32'(cfg.tol), "after stray bytes");

      // Packets cut short by a new first byte have no effect
      step("Packets cut short by a new first byte have no effect");
      for (int length = 1; length < 6; length++) begin
        ring_drive({4'h0, 4'h1, REG_DELAY, 32'h0000_000F}, length);
        ring_drive({4'h0, 4'h1, REG_MINSCORE, 32'h0000_0003}, length, 1);
      end
      expect_register(REG_DELAY, 32'(cfg.delay), "after cut packets");
      expect_register(REG_MINSCORE, 32'(cfg.min_score), "after cut packets");

      // Legal configuration, applied and used
      step("Legal configuration, applied and used");
      cfg = new();
      cfg.coef  = '{2, 4, 7, 9, 9, 7, 4, 2};
      cfg.delay = 5;
      cfg.nbins = '{990, 1013, 871};
      cfg.thresh = '{900, 700, 800};
      cfg.tol = 3;
      cfg.hyp = 6;
      for (int address = 0; address < 16; address++)
        if (serow_config::writable(8'(address)))
          ring_write_reg(8'(address), cfg.read(8'(address)), 0, 2);
      ring_write_reg(REG_CONTROL, 32'h1);
      poll_state(0);
      words.delete();
      random_traffic(words, cfg, 8, 200);
      run_frame(31, words);
      wait_results();
      check_status("after apply");

      // Second apply and ring writes while a transfer waits for the frame to end
      step("Second apply and ring writes while a transfer waits for the frame to end");
      other = cfg.clone();
      other.tol = 0;
      other.min_score = 2;
      other.nbins = '{1024, 600, 777};
      words.delete();
      random_traffic(words, other, 8, 200, 512);
      start_frame(32);
      core_step(20);
      for (int address = 0; address < 16; address++)
        if (serow_config::writable(8'(address)) && master.read(8'(address)) != other.read(8'(address)))
          ring_write_reg(8'(address), other.read(8'(address)));
      ring_write_reg(REG_CONTROL, 32'h1);
      ring_read_reg(REG_STATE, value);
      if (!value[0])
        fail("STATE shows no apply pending during a frame");
      ring_write_reg(REG_TOL, 32'd6);
      ring_write_reg(REG_CONTROL, 32'h1);
      ring_write_reg(REG_HYP, 32'd1);
      expect_register(REG_DROPS_B, {8'd0, 8'd1, slice.drops_b_core()}, "second apply dropped");
      send_all(words);
      end_frame();
      wait_results();
      poll_state(0);
      words.delete();
      random_traffic(words, other, 8, 200, 512);
      run_frame(33, words);
      wait_results();
      expect_register(REG_TOL, 32'd6, "master copy after writes during a pending apply");

      // Apply written during the scan, frame start offered when ev_ready rises:
      // the frame runs wholly on one configuration
      step("Apply written during the scan, frame start offered when ev_ready rises");
      cfg = defaults.clone();
      cfg.thresh = '{600, 600, 600};
      cfg.min_score = 0;
      for (int address = 0; address < 16; address++)
        if (serow_config::writable(8'(address)) && master.read(8'(address)) != cfg.read(8'(address)))
          ring_write_reg(8'(address), cfg.read(8'(address)));
      words.delete();
      random_traffic(words, other, 8, 200, 512);
      run_frame(34, words);
      core_step(1000);
      ring_write_reg(REG_CONTROL, 32'h1);
      words.delete();
      random_traffic(words, cfg, 8, 200);
      for (int k = 0; k < 20; k++) begin
        words.push_back(photon_event(k % 4, 1, 600 + 20 * k));
        words.push_back(photon_event(k % 4, 2, 777 + 6 * k));
      end
      shuffle(words);
      run_frame(35, words);
      wait_results();
      poll_state(0);
      words.delete();
      random_traffic(words, cfg, 8, 200);
      run_frame(36, words);
      wait_results();
      check_status("ring");
    endtask

    // ==========================================================================
    // resets: each domain alone in mid-traffic, first access after, reloads
    // ==========================================================================

    task automatic test_resets();
      serow_config cfg;
      bit [31:0] words[$];
      bit [31:0] value;
      bit [47:0] back;
      longint taken;
      watchdog_cycles = 120000;
      power_up();
      check_status("power-up");

      // Power-up without an apply runs on the reset values
      step("Power-up without an apply runs on the reset values");
      cfg = new();
      random_traffic(words, cfg, 8, 200);
      run_frame(1, words);
      wait_results();
      send(end_event());

      // Core reset alone in the middle of a frame's photons; the ring keeps its registers
      step("Core reset alone in the middle of a frame's photons; the ring keeps its registers");
      ring_write_reg(REG_TOL, 32'd5);
      cfg.tol = 5;
      words.delete();
      random_traffic(words, cfg, 8, 400);
      abort_traffic = 0;
      fork
        begin
          start_frame(2);
          send_all(words);
        end
        begin
          core_step(150);
          core_reset(5);
          abort_traffic = 1;
        end
      join
      // The event left at the port is taken at the first edge with ev_ready high
      if (last_transfer != core_first_ready)
        fail($sformatf("first event after the core reset taken at %0d, ev_ready first high at %0d",
                       last_transfer, core_first_ready));
      abort_traffic = 0;
      start_frame(3);
      if (last_transfer != core_first_ready + 1)
        fail("frame start offered after the reset not taken at once");
      words.delete();
      random_traffic(words, cfg, 8, 200);
      send_all(words);
      end_frame();
      wait_results();
      expect_register(REG_TOL, 32'd5, "master copy after a core reset");

      // Applied configuration, then a core reset while results leave: reload from the applied copy
      step("Applied configuration, then a core reset while results leave: reload from the applied copy");
      cfg.nbins = '{1020, 1003, 905};
      cfg.delay = 3;
      cfg.tol = 4;
      configure(cfg);
      words.delete();
      random_traffic(words, cfg, 8, 200);
      run_frame(4, words);
      while (expected.size() > 0 && expected[0].received < 3)
        core_step();
      core_reset(3);
      wait_ready(CLEAR_CYCLES + 400);
      words.delete();
      random_traffic(words, cfg, 8, 200);
      run_frame(5, words);
      wait_results();
      check_status("core reset with an applied copy");

      // Ring reset alone in the middle of a frame and of a packet; first packet after it
      step("Ring reset alone in the middle of a frame and of a packet; first packet after it");
      words.delete();
      random_traffic(words, cfg, 8, 600);
      fork
        run_frame(6, words);
        begin
          ring_step(10);
          want_ring_in_valid = 1'b1;
          want_ring_in_first = 1'b1;
          want_ring_in_data  = 8'h01;
          ring_step();
          want_ring_in_first = 1'b0;
          want_ring_in_data  = REG_TOL;
          ring_step();
          want_ring_in_data  = 8'h00;
          ring_reset(3);
          want_ring_in_valid = 1'b0;
          ring_packet({8'h02, REG_NBINS0, 32'h0}, back);
          if (back !== {8'h0A, REG_NBINS0, defaults.read(REG_NBINS0)})
            fail($sformatf("first packet after the ring reset came back as %012h", back));
        end
      join
      wait_results();
      check_status("ring reset");

      // Ring reset one ring cycle after an apply: old or new configuration, never a mix
      step("Ring reset one ring cycle after an apply: old or new configuration, never a mix");
      cfg = defaults.clone();
      cfg.thresh = '{700, 800, 900};
      cfg.nbins = '{1024, 999, 901};
      for (int address = 0; address < 16; address++)
        if (serow_config::writable(8'(address)) && master.read(8'(address)) != cfg.read(8'(address)))
          ring_write_reg(8'(address), cfg.read(8'(address)));
      ring_drive({8'h01, REG_CONTROL, 32'h1});
      ring_reset(2);
      ring_step(60);
      words.delete();
      random_traffic(words, cfg, 8, 200);
      run_frame(7, words);
      wait_results();
      check_status("ring reset after apply");

      // Core reset during a status read: old or zero counts, then zero
      step("Core reset during a status read: old or zero counts, then zero");
      send(end_event());
      ring_step(MIRROR_CYCLES + 8);
      fork
        begin
          bit [31:0] frames_before;
          frames_before = 32'(slice.frames);
          ring_read_reg(REG_FRAMES, value);
          if (value !== frames_before && value !== 0)
            fail($sformatf("FRAMES read during a core reset gave %08h, neither %08h nor zero", value, frames_before));
        end
        begin
          ring_step(2);
          core_reset(4);
        end
      join
      wait_ready(CLEAR_CYCLES + 400);
      check_status("core reset during a status read");
      words.delete();
      random_traffic(words, cfg, 8, 200, 512);
      run_frame(8, words);
      wait_results();

      step("BIST requests cancelled by a ring reset and by a core reset");
      words.delete();
      random_traffic(words, cfg, 6, 100);
      start_frame(9);
      send_all(words[0:49]);
      ring_write_reg(REG_CONTROL, 32'h2);
      ring_read_reg(REG_STATE, value);
      if (!value[1])
        fail("STATE shows no BIST request pending during a frame");
      ring_reset(3);
      send_all(words[50:$]);
      end_frame();
      wait_results();
      check_status("BIST request cancelled by a ring reset");
      start_frame(10);
      send_all(words);
      ring_write_reg(REG_CONTROL, 32'h2);
      core_reset(4);
      wait_ready(CLEAR_CYCLES + 400);
      check_status("BIST request cancelled by a core reset");

      // Events in the bank queues when the core reset acts must all be lost. The
      // next frame has a period-0 pulse at B and, with TOL 0 and a threshold of 5,
      // would score any stale count at B + 1 of periods 1 and 2 or change its amplitude.
      step("Core reset during dense bursts, nothing of them left after it");
      cfg = defaults.clone();
      cfg.thresh = '{512, 5, 5};
      cfg.tol = 0;
      cfg.min_score = 0;
      configure(cfg);
      start_frame(11);
      abort_traffic = 0;
      fork
        begin
          for (int k = 0; k < 400 && !abort_traffic; k++) begin
            int h;
            h = (k < 200) ? (k % BANKS) : (4 + (k / 2) % 8);
            send(photon_event(h / 3, h % 3, 150 + 200 * (h / 3) + ((h % 3 == 0) ? 0 : 1)));
          end
        end
        begin
          core_step(330);
          core_reset(3);
          abort_traffic = 1;
        end
      join
      abort_traffic = 0;
      wait_ready(CLEAR_CYCLES + 400);
      words.delete();
      for (int m = 0; m < MACROPIXELS; m++)
        plant(words, 3 * m, 150 + 200 * m, cfg, 1);
      shuffle(words);
      run_frame(12, words);
      wait_results();
      check_status("resets");
    endtask

    // ==========================================================================
    // bist: from the ring, during a frame, while one runs, and a reset after it
    // ==========================================================================

    task automatic wait_bist_done(longint started, string where);
      bit [31:0] value;
      bit seen_running;
      seen_running = 0;
      ring_step(MIRROR_CYCLES + 8);
      forever begin
        ring_read_reg(REG_BIST, value);
        if (value[17])
          seen_running = 1;
        if (!value[17] && value[16])
          break;
        if (core_cycle - started > BIST_LIMIT + 2000) begin
          fail($sformatf("%s: BIST still running after %0d cycles", where, core_cycle - started));
          return;
        end
      end
      if (value !== 32'h0001_0000)
        fail($sformatf("%s: BIST reads %08h after the test", where, value));
      if (!bist_pending)
        bist_active = 0;
      if (!seen_running)
        $display("[%0d] %s: BIST ended before the mirror showed it running", core_cycle, where);
      bist_done = 1;
    endtask

    task automatic test_bist();
      serow_config cfg;
      bit [31:0] words[$];
      bit [31:0] value;
      longint requested;
      watchdog_cycles = 170000;
      power_up();
      cfg = new();
      random_traffic(words, cfg, 8, 200);
      run_frame(1, words);
      wait_results();

      step("BIST and apply in one write between frames, a frame offered as soon as the BIST runs");
      cfg.tol = 4;
      cfg.thresh = '{600, 700, 800};
      for (int address = 0; address < 16; address++)
        if (serow_config::writable(8'(address)) && master.read(8'(address)) != cfg.read(8'(address)))
          ring_write_reg(8'(address), cfg.read(8'(address)));
      ring_write_reg(REG_CONTROL, 32'h3);
      requested = core_cycle;
      poll_state(1);
      words.delete();
      random_traffic(words, cfg, 8, 200);
      fork
        begin
          // The frame start waits out the BIST, which holds ev_ready low for at
          // least its March test and ends within the interface's bound
          start_frame(2);
          step($sformatf("ev_ready low for %0d cycles over the first BIST", ready_low_cycles));
          if (ready_low_cycles < MARCH_CYCLES || ready_low_cycles > BIST_LIMIT)
            fail($sformatf("ev_ready low for %0d cycles over the first BIST, not %0d to %0d", ready_low_cycles,
                           MARCH_CYCLES, BIST_LIMIT));
          send_all(words);
          end_frame();
        end
        wait_bist_done(requested, "first BIST");
      join
      wait_results();
      poll_state(0);
      check_status("first BIST");

      step("BIST and apply requested during a frame, the next frame waiting at the port");
      cfg.hyp = 3;
      cfg.min_score = 2;
      cfg.nbins = '{1000, 1024, 900};
      words.delete();
      random_traffic(words, cfg, 8, 300, 512);
      start_frame(3);
      send_all(words[0:99]);
      for (int address = 0; address < 16; address++)
        if (serow_config::writable(8'(address)) && master.read(8'(address)) != cfg.read(8'(address)))
          ring_write_reg(8'(address), cfg.read(8'(address)));
      ring_write_reg(REG_CONTROL, 32'h3);
      ring_write_reg(REG_CONTROL, 32'h2);
      ring_read_reg(REG_STATE, value);
      if (value[1:0] != 2'b11)
        fail($sformatf("STATE reads %08h during a frame with an apply and a BIST request pending", value));
      send_all(words[100:$]);
      end_frame();
      words.delete();
      random_traffic(words, cfg, 8, 200);

      // A request while that BIST runs waits for it, then runs, before or after frame 4
      fork
        run_frame(4, words);
        begin
          poll_state(1, 4000 * SIZE_SCALE);
          ring_write_reg(REG_CONTROL, 32'h2);
          ring_read_reg(REG_STATE, value);
          if (!value[1])
            fail("STATE shows no BIST request pending while a BIST runs");
          poll_state(1, 9000 * SIZE_SCALE);
          requested = core_cycle;
          wait_bist_done(requested, "BIST requested while one ran");
        end
      join
      wait_results();
      poll_state(0);
      expect_register(REG_DROPS_B, {8'd1, 8'd0, slice.drops_b_core()}, "second BIST request dropped");
      words.delete();
      random_traffic(words, cfg, 8, 200);
      run_frame(5, words);
      wait_results();
      check_status("third BIST");

      step("Core reset after a BIST: the clear alone, no second BIST");
      core_reset(4);
      wait_ready(CLEAR_CYCLES + 400);
      check_status("core reset after a BIST");
      words.delete();
      random_traffic(words, cfg, 8, 200);
      run_frame(6, words);
      wait_results();

      // The second BIST must start as the first ends, ahead of the frame start that has
      // waited at the port, or else after that frame, never inside it
      step("Second BIST request while one runs, a frame start waiting at the port");
      ring_write_reg(REG_CONTROL, 32'h2);
      poll_state(1);
      ring_write_reg(REG_CONTROL, 32'h2);
      words.delete();
      for (int h = 0; h < BANKS; h++)
        plant(words, h, 100 + 50 * h, cfg, 1);
      fork
        run_frame(7, words);
        begin
          poll_state(1, 9000 * SIZE_SCALE);
          requested = core_cycle;
          wait_bist_done(requested, "second of two BISTs");
        end
      join
      wait_results();
      check_status("second of two BISTs");
    endtask

    // ==========================================================================
    // random: random legal configurations and traffic over several frames
    // ==========================================================================

    task automatic test_random();
      int         bist_frame;
      frame_check first;
      real        scan_ns;
      int         scan_lanes;
      watchdog_cycles = 140000;
      latency_valid = 0;
      power_up();
      res_mode = 1;
      res_percent = 80;
      bist_frame = $urandom_range(4);
      for (int frame = 0; frame < 5; frame++) begin
        serow_config cfg;
        bit [31:0] words[$];
        bit [31:0] control;
        int limit;
        int number;
        cfg = random_config();
        limit = BINS;
        if (apply_pending)
          poll_state(0);
        write_master(cfg);
        random_traffic(words, cfg, $urandom_range(12, 2), $urandom_range(400, 20), limit);
        for (int k = 0; k < 6; k++)
          insert_randomly(words, photon_event($urandom_range(3), 3, $urandom_range(BINS - 1)));
        if (limit == BINS)
          for (int k = 0; k < 6; k++)
            insert_randomly(words, photon_event($urandom_range(3), 1, $urandom_range(BINS - 1, cfg.nbins[1])));
        number = $urandom_range(65535);

        // Apply, with a BIST request in one frame: loaded first, left pending, or
        // written within a few cycles of the frame start
        control = (frame == bist_frame) ? 32'h3 : 32'h1;
        case ($urandom_range(2))
          0: begin
            ring_write_reg(REG_CONTROL, control);
            poll_state(0);
            run_frame(number, words, 20, 8);
          end
          1: begin
            ring_write_reg(REG_CONTROL, control);
            run_frame(number, words, 20, 8);
          end
          default: begin
            int offset;
            offset = $urandom_range(24) - 8;
            step($sformatf("CONTROL %0d, frame start offered %0d cycles after its write", control, offset));
            race_frame(control, offset, $urandom_range(2), number, words, 20, 8);
          end
        endcase
        if (frame == 0) begin
          if (expected.size() != 1)
            fail($sformatf("bench: %0d frames expected after the first frame end", expected.size()));
          first   = expected[$];
          scan_ns = last_transfer_ns + SCAN_DELAY * core_period_run;
        end
        if (frame == bist_frame) begin
          longint started;
          wait_results();
          started = core_cycle;
          poll_state(1, 9000 * SIZE_SCALE);
          wait_bist_done(started, "random BIST");
        end else if ($urandom_range(1) == 1) begin
          wait_results();
        end
      end
      wait_results();
      poll_state(0);
      check_status("random");

      // Frame scan of the first frame, over noise in every bin. Result stalls keep
      // this run from timing the lanes to the edge, but they delay a word by a few
      // cycles where one lane fewer would delay it by 1,024.
      if (first == null || first.received < 8) begin
        fail("bench: the first frame's results are missing, so its scan is not timed");
      end else begin
        scan_lanes = lanes;
        if (scan_lanes == 0)
          scan_lanes = (first.arrival[1] - first.closed - SCAN_DELAY < read_offset(0, 1)) ? 2 : 1;
        $display("[%0d] results of macropixel 0 at S + %0d in the first frame: %0d filter lanes", core_cycle,
                 first.arrival[1] - first.closed - SCAN_DELAY, scan_lanes);
        $display("FIGURE scan_from_ns %0d", longint'($floor(scan_ns)));
        $display("FIGURE scan_to_ns %0d", longint'($ceil(scan_ns + (SCAN_CYCLES / scan_lanes) * core_period_run)));
      end
    endtask

    // ==========================================================================
    // ready_race: frame starts on every edge at which the event port can close
    // ==========================================================================

    // One small pulse per histogram, spread over the banks so that no queue fills
    // and any fall of ev_ready inside the frame is an error
    function automatic void race_traffic(ref bit [31:0] words[$], input serow_config cfg, input int number,
                                         input int shape_kind);
      words.delete();
      for (int m = 0; m < MACROPIXELS; m++)
        for (int p = 0; p < PERIODS; p++)
          plant(words, 3 * m + p, (1500 * m + 200 + 37 * (number % 40)) % cfg.nbins[p], cfg, 1, shape_kind);
      interleave(words);
    endfunction

    // Core sample count at a later time. A core sample at that very time counts
    // as taken, whichever of the two samples the simulator runs first.
    function automatic longint core_cycle_at(real time_ns);
      return core_cycle + longint'($floor((time_ns - core_sample_ns + 0.0005) / core_period_run));
    endfunction

    // Ring cycles to wait, at least the given core cycles, so that a packet
    // started then has its byte 5 taken in the given ring phase
    function automatic int ring_lead(int phase, longint core_cycles);
      int lead;
      lead = int'($ceil(real'(core_cycles) * core_period_run / RING_PERIOD));
      while ((ring_cycle + lead + 6) % 3 != phase)
        lead++;
      return lead;
    endfunction

    // CONTROL write whose byte 5 is taken at core cycle W in the given ring
    // phase, and a frame start offered first at W + offset
    task automatic race_frame(bit [31:0] control, int offset, int phase, int number, bit [31:0] words[$],
                              input int gap_percent = 0, input int gap_max = 0);
      int lead;
      longint written;
      ring_align();
      lead = ring_lead(phase, (offset < 0) ? 2 - offset : 0);
      written = core_cycle_at(ring_edge_ns + (lead + 6) * RING_PERIOD - 1.0);
      fork
        begin
          ring_step(lead);
          ring_write_reg(REG_CONTROL, control);
        end
        begin
          core_align();
          core_step(int'(written + offset - 1 - core_cycle));
          run_frame(number, words, gap_percent, gap_max);
        end
      join
      if (control_written != written)
        fail($sformatf("bench: CONTROL write taken at cycle %0d, planned for %0d", control_written, written));
    endtask

    function automatic void note_miss(ref string misses, input string name, input int errors_before,
                                      input int offset, input int phase);
      if (errors > errors_before)
        misses = {misses, $sformatf(" %s %0d/%0d", name, offset, phase)};
    endfunction

    task automatic test_ready_race();
      serow_config cfg;
      serow_config other;
      serow_config swap;
      bit [31:0]   words[$];
      bit [31:0]   value;
      longint      clear_span;
      longint      reopen_span;
      longint      started;
      int          number;
      int          errors_before;
      int          bist_offsets[5];
      int          bist_phases[5];
      bit          leader;
      string       misses;
      watchdog_cycles = 450000;
      power_up();
      clear_span = core_first_ready - core_release_effect;
      number = 300;
      cfg = defaults.clone();

      // Clear after a core reset: frame start one cycle before the first rise of
      // ev_ready, with it and one cycle after
      for (int offset = -1; offset <= 1; offset++) begin
        longint rise;
        step($sformatf("Clear after a core reset, frame start offered %0d cycles from the first rise", offset));
        race_traffic(words, cfg, number, 0);
        errors_before = errors;
        core_reset(4);
        rise = core_release_effect + clear_span;
        core_step(int'(rise + offset - 1 - core_cycle));
        run_frame(number, words);
        if (last_start != ((rise + offset > core_first_ready) ? rise + offset : core_first_ready))
          fail($sformatf("frame start offered at %0d taken at %0d, ev_ready first high at %0d", rise + offset,
                         last_start, core_first_ready));
        wait_results();
        note_miss(misses, "clear", errors_before, offset, 0);
        number++;
      end

      // Two configurations whose ranges differ for every return
      cfg.thresh = '{100, 100, 100};
      configure(cfg);
      other = cfg.clone();
      other.delay = 6;

      // Apply between frames
      for (int offset = -2; offset <= 11; offset++) begin
        int phase;
        phase = (offset + 3) % 3;
        step($sformatf("Apply, frame start offered %0d cycles after the write, ring phase %0d", offset, phase));
        write_master(other);
        race_traffic(words, other, number, 2);
        errors_before = errors;
        race_frame(32'h1, offset, phase, number, words);
        wait_results();
        poll_state(0);
        note_miss(misses, "apply", errors_before, offset, phase);
        number++;
        swap  = cfg;
        cfg   = other;
        other = swap;
      end

      // BIST request between frames. Its window is one cycle later in ring phase
      // 2 than in phases 0 and 1, so the offsets are paired with phases to place
      // starts inside both windows and clear of them on either side.
      bist_offsets = '{7, 8, 9, 10, 11};
      bist_phases  = '{0, 1, 0, 2, 2};
      foreach (bist_offsets[k]) begin
        step($sformatf("BIST request, frame start offered %0d cycles after the write, ring phase %0d",
                       bist_offsets[k], bist_phases[k]));
        race_traffic(words, cfg, number, 2);
        errors_before = errors;
        race_frame(32'h2, bist_offsets[k], bist_phases[k], number, words);
        wait_results();
        started = core_cycle;
        poll_state(1, 9000 * SIZE_SCALE);
        wait_bist_done(started, "BIST request against a frame start");
        note_miss(misses, "BIST", errors_before, bist_offsets[k], bist_phases[k]);
        number++;
      end

      // Port reopening after a frame's results with nothing pending: the next
      // frame start waits for it, comes with it and one cycle after it
      race_traffic(words, cfg, number, 2);
      run_frame(number, words);
      number++;
      while (ev_ready !== 1'b1)
        core_step();
      reopen_span = core_cycle + 1 - last_end;
      step($sformatf("Port reopened %0d cycles after the frame end", reopen_span));
      for (int offset = -1; offset <= 1; offset++) begin
        longint reopen;
        step($sformatf("Frame start offered %0d cycles from the reopening", offset));
        reopen = last_end + reopen_span;
        race_traffic(words, cfg, number, 2);
        errors_before = errors;
        core_step(int'(reopen + offset - 1 - core_cycle));
        run_frame(number, words);
        if (last_start != ((offset > 0) ? reopen + offset : reopen))
          fail($sformatf("frame start offered at %0d taken at %0d, port open from %0d", reopen + offset,
                         last_start, reopen));
        note_miss(misses, "reopen", errors_before, offset, 0);
        number++;
      end

      // Apply written during the scan, the next frame start waiting
      step("Apply written during the scan, frame start waiting");
      write_master(other);
      ring_write_reg(REG_CONTROL, 32'h1);
      race_traffic(words, other, number, 2);
      run_frame(number, words);
      number++;
      wait_results();
      poll_state(0);
      swap  = cfg;
      cfg   = other;
      other = swap;

      // Apply due as the port reopens, the next frame start waiting. A frame
      // that starts ahead of the load holds it until its own end, so a new
      // leading frame follows.
      leader = 0;
      for (int offset = 3; offset <= 7; offset++) begin
        int     phase;
        int     lead;
        longint written;
        longint planned_end;
        phase = offset % 3;
        if (!leader) begin
          race_traffic(words, cfg, number, 2);
          start_frame(number);
          send_all(words);
          number++;
          leader = 1;
        end
        step($sformatf("Apply written %0d cycles before the port reopens, ring phase %0d", offset, phase));
        write_master(other);
        race_traffic(words, other, number, 2);
        errors_before = errors;
        ring_align();
        lead = ring_lead(phase, reopen_span + 40);
        written = core_cycle_at(ring_edge_ns + (lead + 6) * RING_PERIOD - 1.0);
        planned_end = written + offset - reopen_span;
        fork
          begin
            ring_step(lead);
            ring_write_reg(REG_CONTROL, 32'h1);
          end
          begin
            core_align();
            core_step(int'(planned_end - 1 - core_cycle));
            end_frame();
            start_frame(number);
            send_all(words);
          end
        join
        number++;
        if (last_end != planned_end || control_written != written)
          fail($sformatf("bench: frame end at %0d and CONTROL write at %0d, planned for %0d and %0d", last_end,
                         control_written, planned_end, written));
        ring_read_reg(REG_STATE, value);
        if (value[0]) begin
          end_frame();
          wait_results();
          poll_state(0);
          leader = 0;
        end
        note_miss(misses, "reopen", errors_before, offset, phase);
        swap  = cfg;
        cfg   = other;
        other = swap;
      end
      if (leader) begin
        end_frame();
        wait_results();
        poll_state(0);
      end

      // BIST due as the clear and the reload end, the frame start waiting
      step("BIST request during the clear, frame start waiting for the first rise");
      race_traffic(words, cfg, number, 2);
      errors_before = errors;
      core_reset(4);
      ring_write_reg(REG_CONTROL, 32'h2);
      run_frame(number, words);
      wait_results();
      started = core_cycle;
      poll_state(1, 9000 * SIZE_SCALE);
      wait_bist_done(started, "BIST requested during the clear");
      note_miss(misses, "clear BIST", errors_before, 0, 0);
      check_status("ready_race");
      if (misses.len() > 0)
        $display("[%0d] ev_ready fell inside a frame at (offset/ring phase):%s", core_cycle, misses);
    endtask

    // ==========================================================================
    // bin_counts: bin counts up to BINS, every hypothesis, last bin saturated
    // ==========================================================================

    // Two targets a macropixel at hypotheses first_j to first_j + 7, the first
    // at bin N0 - 1 - offset and the rest spread down over the period-0 bins.
    // The even target of each macropixel is the stronger, so it is return 0.
    function automatic void plant_hypotheses(ref bit [31:0] words[$], ref int ranges[8], input serow_config cfg,
                                             input int first_j, input int offset);
      for (int t = 0; t < 8; t++) begin
        int position;
        position  = cfg.nbins[0] - 1 - offset - t * (cfg.nbins[0] / 8);
        ranges[t] = position + ((first_j + t) % 8) * cfg.nbins[0];
        plant_target(words, t / 2, ranges[t], cfg, 2 - t % 2);
      end
    endfunction

    // The model must give the planted ranges, or the frame would not test them
    function automatic void expect_ranges(bit [31:0] words[$], int ranges[8], serow_config cfg);
      serow_frame frame;
      frame = new();
      foreach (words[k])
        if (words[k][31:30] == KIND_PHOTON)
          frame.add(3 * int'(words[k][29:28]) + int'(words[k][27:26]), event_bin(words[k]));
      frame.compute(cfg);
      for (int t = 0; t < 8; t++)
        if (frame.words[t][44] || word_range(frame.words[t]) != ranges[t])
          fail($sformatf("bench: the model gives %s for the target at %0d", word_image(frame.words[t]), ranges[t]));
    endfunction

    // Bits below the bin field of a photon are ignored by the slice
    function automatic void fill_low_bits(ref bit [31:0] words[$]);
      foreach (words[k])
        words[k] |= $urandom & ((32'd1 << EV_BIN_LSB) - 1);
    endfunction

    task automatic test_bin_counts();
      serow_config cfg;
      bit [31:0]   words[$];
      int          ranges[8];
      int          counts[4][3];
      int          first_j[4];
      int          offset[4];
      int          saturated_before;
      watchdog_cycles = 230000;
      power_up();

      // Design review case D1 first: N0 = 2,048, N1 = 1,000, N2 = 900 and the
      // target at 6,096 (peak 2,000, j = 2) in serow_rue_lr. Then odd counts, a
      // step of 3 N2 and over, and N1 and N2 above N0.
      counts  = '{'{BINS, 1000, 900}, '{BINS - 1, BINS - 49, 3 * BINS / 4 + 1}, '{BINS, MIN_BINS, 601},
                  '{MIN_BINS + 1, BINS, BINS - 1}};
      first_j = '{2, 5, 7, 6};
      offset  = '{47, 20, 0, 5};
      for (int frame = 0; frame < 4; frame++) begin
        step($sformatf("Bin counts %0d, %0d and %0d, hypotheses from %0d", counts[frame][0], counts[frame][1],
                       counts[frame][2], first_j[frame]));
        cfg = new();
        cfg.nbins = counts[frame];
        configure(cfg);
        words.delete();
        plant_hypotheses(words, ranges, cfg, first_j[frame], offset[frame]);
        add_noise(words, 200, cfg);
        shuffle(words);
        expect_ranges(words, ranges, cfg);
        fill_low_bits(words);
        run_frame(200 + frame, words);
        wait_results();
      end

      // The last bin of period 0 in the first histogram that the scan reads ahead
      // reaches 65,535, the same bin of bank 9 in the other lane 65,534
      step($sformatf("Bin %0d of bank 0 to 65,535 and of bank 9 to 65,534", BINS - 1));
      cfg = new();
      cfg.nbins = counts[0];
      configure(cfg);
      words.delete();
      plant_hypotheses(words, ranges, cfg, 0, 200);
      shuffle(words);
      expect_ranges(words, ranges, cfg);
      saturated_before = saturated_words;
      start_frame(210);
      send_all(words);
      for (int k = 0; k < 65534; k++) begin
        send(photon_event(0, 0, BINS - 1));
        send(photon_event(3, 0, BINS - 1));
      end
      send(photon_event(0, 0, BINS - 1));
      end_frame();
      wait_results();
      if (saturated_words != saturated_before + 2)
        fail($sformatf("bench: %0d words of frame 210 carry the saturated bit, not both of macropixel 0",
                       saturated_words - saturated_before));
      check_status("bin_counts");
    endtask

    // ==========================================================================
    // reset_ports: handshake outputs low at their budget points in each reset
    // ==========================================================================

    // The time at which each output last went to 0: ev_ready, res_valid and
    // ring_out_valid
    real reset_port_zero_ns[3];

    function automatic logic reset_port_level(int port);
      case (port)
        0:       return ev_ready;
        1:       return res_valid;
        default: return ring_out_valid;
      endcase
    endfunction

    task automatic watch_reset_ports();
      fork
        forever begin
          @(ev_ready);
          if (ev_ready === 1'b0)
            reset_port_zero_ns[0] = $realtime;
        end
        forever begin
          @(res_valid);
          if (res_valid === 1'b0)
            reset_port_zero_ns[1] = $realtime;
        end
        forever begin
          @(ring_out_valid);
          if (ring_out_valid === 1'b0)
            reset_port_zero_ns[2] = $realtime;
        end
      join_none
    endtask

    task automatic reset_clock_edge(bit ring);
      if (ring)
        @(posedge ring_clk);
      else
        @(posedge core_clk);
    endtask

    // Asserts one domain's reset and holds it for hold edges. A neighbour
    // samples an output at edge k at t_k + arrival - budget - 0.25 ns, where
    // t_k is the edge at the clock port, and from the assertion's third edge
    // until the release takes effect every such sample must be 0.
    task automatic reset_budgets(bit ring, int hold, real arrival, int ports[$], real budgets[$]);
      string names[3];
      string domain;
      real   period;
      real   first_ns;
      int    misses[$];
      int    order[$];
      names  = '{"ev_ready", "res_valid", "ring_out_valid"};
      domain = ring ? "ring" : "core";

      // Within an edge the longest budget comes first
      foreach (ports[i]) begin
        int at;
        at = 0;
        while (at < order.size() && budgets[order[at]] >= budgets[i])
          at++;
        order.insert(at, i);
      end

      if (ring) begin
        ring_align();
        want_ring_rst_n = 1'b0;
        wait (ring_rst_n === 1'b0);
      end else begin
        core_align();
        want_core_rst_n = 1'b0;
        wait (core_rst_n === 1'b0);
      end
      foreach (ports[i]) begin
        misses.push_back(0);
        reset_port_zero_ns[ports[i]] = -1.0;
        if (reset_port_level(ports[i]) !== 1'b1)
          fail($sformatf("%s %b, not high, when the %s reset was asserted", names[ports[i]],
                         reset_port_level(ports[i]), domain));
      end

      // Edge 1 samples the new level
      reset_clock_edge(ring);
      first_ns = $realtime;
      period   = ring ? RING_PERIOD : core_period_run;

      fork
        for (int k = 3; k <= hold + 2; k++)
          foreach (order[j]) begin
            int i;
            real point;
            logic level;
            i = order[j];
            point = first_ns + (k - 1) * period + arrival - budgets[i] - 0.25;
            if (point > $realtime)
              #(point - $realtime);
            level = reset_port_level(ports[i]);
            if (level !== 1'b0) begin
              if (misses[i] == 0)
                fail($sformatf("%s %b at its budget point of the %s reset's edge %0d, %0.3f ns after the second edge",
                               names[ports[i]], level, domain, k, point - first_ns - period));
              misses[i]++;
            end
          end
        begin
          repeat (hold - 1)
            reset_clock_edge(ring);
          #1;
          if (ring)
            want_ring_rst_n = 1'b1;
          else
            want_core_rst_n = 1'b1;
        end
      join

      // Fall at the pin and the point of edge 3, both from the second edge,
      // and the points at which the output was not low
      foreach (ports[i]) begin
        real point;
        real fall;
        point = period + arrival - budgets[i] - 0.25;
        fall  = reset_port_zero_ns[ports[i]] - first_ns - period;
        if (reset_port_zero_ns[ports[i]] < first_ns - period) begin
          fail($sformatf("%s did not fall in the %s reset", names[ports[i]], domain));
        end else begin
          step($sformatf("%s falls %0.3f ns after the %s reset's second edge, budget point %0.3f ns: %s",
                         names[ports[i]], fall, domain, point, (misses[i] == 0) ? "PASS" : "FAIL"));
          $display("FIGURE reset_fall_%s_ns %0.3f", names[ports[i]], fall);
        end
        $display("FIGURE reset_point_%s_ns %0.3f", names[ports[i]], point);
        $display("FIGURE reset_misses_%s %0d", names[ports[i]], misses[i]);
        if (misses[i] > 1)
          fail($sformatf("%s not low at %0d of the %0d budget points of the %s reset", names[ports[i]], misses[i],
                         hold, domain));
      end
    endtask

    task automatic test_reset_ports();
      serow_config cfg;
      bit [31:0] words[$];
      real core_arrival;
      real ring_arrival;
      watchdog_cycles = 20000;

      // Mean clock arrival at the registers, 0 at RTL
      core_arrival = 0.0;
      ring_arrival = 0.0;
      void'($value$plusargs("core_arrival_ns=%f", core_arrival));
      void'($value$plusargs("ring_arrival_ns=%f", ring_arrival));
      watch_reset_ports();
      power_up();

      // Results held at the east port, ev_ready high between frames
      step("Core reset with res_valid held high and ev_ready high between frames");
      res_mode = 2;
      want_res_ready = 1'b0;
      cfg = new();
      random_traffic(words, cfg, 4, 100);
      run_frame(1, words);

      // On a timed netlist ev_ready falls after end_frame returns, so the
      // wait for the port to open starts an edge later
      core_step(2);
      wait_ready();
      core_step(4);
      reset_budgets(0, 6, core_arrival, {0, 1}, {2.7, 3.4});
      res_mode = 0;
      wait_ready(CLEAR_CYCLES + 400);

      // Packets for later slices, back to back through the node
      step("Ring reset while packets pass through the node");
      fork
        for (int p = 0; p < 5; p++)
          ring_drive({4'd2, 4'h1, REG_TOL, 32'(p)});
        begin
          ring_step(8);
          reset_budgets(1, 6, ring_arrival, {2}, {16.0});
        end
      join
      ring_step(2);
      check_status("reset_ports");
    endtask

    // ==========================================================================
    // Test selection
    // ==========================================================================

    // A run may name several tests with commas between them, since the sign-off
    // command takes twelve runs at most. Each test starts with its own power-up.
    task automatic run_test();
      string names[$];
      int    from;
      from = 0;
      for (int k = 0; k <= test_name.len(); k++)
        if (k == test_name.len() || test_name[k] == ",") begin
          names.push_back(test_name.substr(from, k - 1));
          from = k + 1;
        end

      foreach (names[k]) begin
        // The bench keeps the applied copy across a power-up, which the interface
        // clears when both resets act, so a test that applies one must come last
        if (k > 0) begin
          if (applied_valid)
            fail($sformatf("bench: test %s follows a test that applied a configuration", names[k]));
          test_start    = core_cycle;
          res_mode      = 0;
          measure_rate  = 0;
          abort_traffic = 0;
          step($sformatf("Test %s", names[k]));
        end
        case (names[k])
          "workload":      test_workload();
          "low_counts":    test_low_counts();
          "saturate":      test_saturate();
          "full_queue":    test_full_queue();
          "same_word":     test_same_word();
          "saturated_bit": test_saturated_bit();
          "wrap":          test_wrap();
          "pairing":       test_pairing();
          "backpressure":  test_backpressure();
          "malformed":     test_malformed();
          "ring":          test_ring();
          "resets":        test_resets();
          "bist":          test_bist();
          "random":        test_random();
          "ready_race":    test_ready_race();
          "bin_counts":    test_bin_counts();
          "reset_ports":   test_reset_ports();
          default:         fail($sformatf("unknown test %s", names[k]));
        endcase
      end
    endtask
