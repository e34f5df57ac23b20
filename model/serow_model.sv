// ============================================================================
// serow_model.sv
// Reference model of the slice
// ============================================================================

package serow_model;

  // Bin count of a period: 1,024 in serow_rue, 2,048 in serow_rue_lr
`ifdef SEROW_LONG_RANGE
  localparam int BINS        = 2048;
`else
  localparam int BINS        = 1024;
`endif

  localparam int MACROPIXELS = 4;
  localparam int PERIODS     = 3;
  localparam int BANKS       = 12;
  localparam int WORDS       = BINS / 4;
  localparam int BIN_W       = $clog2(BINS);
  localparam int NBINS_W     = BIN_W + 1;
  localparam int RANGE_W     = BIN_W + 3;
  localparam int EV_BIN_LSB  = 26 - BIN_W;
  localparam int MIN_BINS    = 512;
  localparam int TAPS        = 8;
  localparam int PEAKS       = 4;
  localparam int RETURNS     = 2;
  localparam int MAX_COUNT   = 65535;
  localparam int MAX_DROPS   = 255;
  localparam int QUEUE_DEPTH = 4;

  // Register addresses
  localparam bit [7:0] REG_COEF_LO  = 8'h00;
  localparam bit [7:0] REG_COEF_HI  = 8'h01;
  localparam bit [7:0] REG_DELAY    = 8'h02;
  localparam bit [7:0] REG_NBINS0   = 8'h04;
  localparam bit [7:0] REG_NBINS1   = 8'h05;
  localparam bit [7:0] REG_NBINS2   = 8'h06;
  localparam bit [7:0] REG_THRESH0  = 8'h08;
  localparam bit [7:0] REG_THRESH1  = 8'h09;
  localparam bit [7:0] REG_THRESH2  = 8'h0A;
  localparam bit [7:0] REG_TOL      = 8'h0C;
  localparam bit [7:0] REG_HYP      = 8'h0D;
  localparam bit [7:0] REG_MINSCORE = 8'h0E;
  localparam bit [7:0] REG_CONTROL  = 8'h10;
  localparam bit [7:0] REG_FRAMES   = 8'h11;
  localparam bit [7:0] REG_DROPS_A  = 8'h12;
  localparam bit [7:0] REG_DROPS_B  = 8'h13;
  localparam bit [7:0] REG_BIST     = 8'h14;
  localparam bit [7:0] REG_STATE    = 8'h15;

  // Event kinds
  localparam bit [1:0] KIND_PHOTON   = 2'd0;
  localparam bit [1:0] KIND_START    = 2'd1;
  localparam bit [1:0] KIND_END      = 2'd2;
  localparam bit [1:0] KIND_RESERVED = 2'd3;

  // Outcome of one event at the port
  typedef enum int {
    TAKE_COUNTED,
    TAKE_OPENED,
    TAKE_CLOSED,
    TAKE_DROP_KIND,
    TAKE_DROP_OUTSIDE,
    TAKE_DROP_PERIOD,
    TAKE_DROP_BIN,
    TAKE_DROP_START,
    TAKE_DROP_END
  } take_t;

  typedef struct packed {
    int bin;
    int value;
    int position;
  } peak_t;

  typedef struct packed {
    int rank;
    int range;
    int score;
    int amplitude;
  } return_t;

  // Event word
  function automatic bit [31:0] photon_event(int macropixel, int period, int bin);
    return {KIND_PHOTON, 2'(macropixel), 2'(period), 26'd0} | (32'(bin % BINS) << EV_BIN_LSB);
  endfunction

  function automatic int event_bin(bit [31:0] event_word);
    return int'(event_word[25:0] >> EV_BIN_LSB);
  endfunction

  function automatic bit [31:0] start_event(int frame);
    return {KIND_START, 14'd0, 16'(frame)};
  endfunction

  function automatic bit [31:0] end_event();
    return {KIND_END, 30'd0};
  endfunction

  function automatic int saturate_drop(int count);
    return (count < MAX_DROPS) ? count + 1 : MAX_DROPS;
  endfunction

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  class serow_config;
    int coef[TAPS];
    int delay;
    int nbins[PERIODS];
    int thresh[PERIODS];
    int tol;
    int hyp;
    int min_score;

    function new();
      set_defaults();
    endfunction

    function void set_defaults();
      write(REG_COEF_LO, 32'h0806_0301);
      write(REG_COEF_HI, 32'h0103_0608);
      write(REG_DELAY, 4);
      write(REG_NBINS0, 1024);
      write(REG_NBINS1, 1000);
      write(REG_NBINS2, 900);
      write(REG_THRESH0, 512);
      write(REG_THRESH1, 512);
      write(REG_THRESH2, 512);
      write(REG_TOL, 2);
      write(REG_HYP, 7);
      write(REG_MINSCORE, 1);
    endfunction

    // Bits 10:0 in serow_rue, 11:0 in serow_rue_lr
    static function bit [31:0] nbins_field(bit [31:0] value);
      return value & ((32'd1 << NBINS_W) - 1);
    endfunction

    static function bit writable(bit [7:0] address);
      case (address)
        REG_COEF_LO, REG_COEF_HI, REG_DELAY, REG_NBINS0, REG_NBINS1, REG_NBINS2,
        REG_THRESH0, REG_THRESH1, REG_THRESH2, REG_TOL, REG_HYP, REG_MINSCORE: return 1;
        default: return 0;
      endcase
    endfunction

    function bit [31:0] read(bit [7:0] address);
      bit [31:0] value;
      value = 0;
      case (address)
        REG_COEF_LO: for (int k = 0; k < 4; k++) value[8*k +: 8] = 8'(coef[k]);
        REG_COEF_HI: for (int k = 0; k < 4; k++) value[8*k +: 8] = 8'(coef[k+4]);
        REG_DELAY:    value[3:0]  = 4'(delay);
        REG_NBINS0:   value = nbins_field(nbins[0]);
        REG_NBINS1:   value = nbins_field(nbins[1]);
        REG_NBINS2:   value = nbins_field(nbins[2]);
        REG_THRESH0:  value[25:0] = 26'(thresh[0]);
        REG_THRESH1:  value[25:0] = 26'(thresh[1]);
        REG_THRESH2:  value[25:0] = 26'(thresh[2]);
        REG_TOL:      value[7:0]  = 8'(tol);
        REG_HYP:      value[2:0]  = 3'(hyp);
        REG_MINSCORE: value[1:0]  = 2'(min_score);
        default:      value = 0;
      endcase
      return value;
    endfunction

    function void write(bit [7:0] address, bit [31:0] data);
      case (address)
        REG_COEF_LO: for (int k = 0; k < 4; k++) coef[k]   = int'($signed(data[8*k +: 8]));
        REG_COEF_HI: for (int k = 0; k < 4; k++) coef[k+4] = int'($signed(data[8*k +: 8]));
        REG_DELAY:    delay     = int'(data[3:0]);
        REG_NBINS0:   nbins[0]  = int'(nbins_field(data));
        REG_NBINS1:   nbins[1]  = int'(nbins_field(data));
        REG_NBINS2:   nbins[2]  = int'(nbins_field(data));
        REG_THRESH0:  thresh[0] = int'(data[25:0]);
        REG_THRESH1:  thresh[1] = int'(data[25:0]);
        REG_THRESH2:  thresh[2] = int'(data[25:0]);
        REG_TOL:      tol       = int'(data[7:0]);
        REG_HYP:      hyp       = int'(data[2:0]);
        REG_MINSCORE: min_score = int'(data[1:0]);
        default: ;
      endcase
    endfunction

    function serow_config clone();
      serow_config copy;
      copy = new();
      copy.coef      = coef;
      copy.delay     = delay;
      copy.nbins     = nbins;
      copy.thresh    = thresh;
      copy.tol       = tol;
      copy.hyp       = hyp;
      copy.min_score = min_score;
      return copy;
    endfunction

    function bit same(serow_config other);
      for (int address = 0; address < 16; address++)
        if (read(8'(address)) != other.read(8'(address)))
          return 0;
      return 1;
    endfunction

    function string image();
      return $sformatf("coef %0d %0d %0d %0d %0d %0d %0d %0d delay %0d nbins %0d/%0d/%0d thresh %0d/%0d/%0d tol %0d hyp %0d minscore %0d",
                       coef[0], coef[1], coef[2], coef[3], coef[4], coef[5], coef[6], coef[7], delay,
                       nbins[0], nbins[1], nbins[2], thresh[0], thresh[1], thresh[2], tol, hyp, min_score);
    endfunction
  endclass

  // ==========================================================================
  // Histograms of one frame and its results
  // ==========================================================================

  class serow_frame;
    int number;
    int count[BANKS][BINS];
    int photons;
    longint y[BINS];
    // Fixed lists with counts: a queue per histogram lost entries in one simulator
    peak_t peaks[BANKS][PEAKS];
    int peak_count[BANKS];
    return_t returns[MACROPIXELS][RETURNS];
    int return_count[MACROPIXELS];
    bit saturated[MACROPIXELS];
    bit [63:0] words[8];

    function new(int number = 0);
      this.number = number;
      clear();
    endfunction

    function void clear();
      foreach (count[h, n])
        count[h][n] = 0;
      photons = 0;
    endfunction

    // Counting, bins beyond any supported bin count are kept for the drop test
    function void add(int h, int bin);
      if (count[h][bin] < MAX_COUNT)
        count[h][bin]++;
      photons++;
    endfunction

    // Circular filter over the period's bins
    function void filter(int h, serow_config cfg);
      int period;
      int size;
      period = h % PERIODS;
      size = cfg.nbins[period];
      for (int n = 0; n < BINS; n++) begin
        y[n] = 0;
        if (n < size)
          for (int k = 0; k < TAPS; k++)
            y[n] += longint'(cfg.coef[k]) * longint'(count[h][(n - k + size) % size]);
      end
    endfunction

    // Local maxima above the threshold, four largest kept in rank order
    function void pick(int h, serow_config cfg);
      int period;
      int size;
      longint left;
      longint right;
      peak_t candidate;
      int place;
      period = h % PERIODS;
      size = cfg.nbins[period];
      peak_count[h] = 0;
      for (int n = 0; n < size; n++) begin
        left  = y[(n + size - 1) % size];
        right = y[(n + 1) % size];
        if (y[n] > longint'(cfg.thresh[period]) && y[n] > left && y[n] >= right) begin
          candidate.bin      = n;
          candidate.value    = int'(y[n]);
          candidate.position = (n - cfg.delay + size) % size;
          place = peak_count[h];
          for (int k = 0; k < peak_count[h]; k++)
            if (candidate.value > peaks[h][k].value) begin
              place = k;
              break;
            end
          if (place < PEAKS) begin
            if (peak_count[h] < PEAKS)
              peak_count[h]++;
            for (int k = peak_count[h] - 1; k > place; k--)
              peaks[h][k] = peaks[h][k - 1];
            peaks[h][place] = candidate;
          end
        end
      end
    endfunction

    // Score of one candidate range against the peaks of one period
    function bit hits_period(int range, int h, serow_config cfg);
      int size;
      int residue;
      int distance;
      size = cfg.nbins[h % PERIODS];
      residue = range % size;
      for (int k = 0; k < peak_count[h]; k++) begin
        distance = residue - peaks[h][k].position;
        if (distance < 0)
          distance = -distance;
        if (size - distance < distance)
          distance = size - distance;
        if (distance <= cfg.tol)
          return 1;
      end
      return 0;
    endfunction

    // Wrap hypotheses, scores and the best two returns
    function void pair(int m, serow_config cfg);
      return_t candidate;
      return_t found[PEAKS];
      int found_count;
      int score;
      int best_score;
      int best_range;
      int place;
      found_count = 0;
      for (int i = 0; i < peak_count[3*m]; i++) begin
        best_score = -1;
        best_range = 0;
        for (int j = 0; j <= cfg.hyp; j++) begin
          int range;
          range = peaks[3*m][i].position + j * cfg.nbins[0];
          score = int'(hits_period(range, 3*m + 1, cfg)) + int'(hits_period(range, 3*m + 2, cfg));
          if (score > best_score) begin
            best_score = score;
            best_range = range;
          end
        end
        candidate.rank      = i;
        candidate.range     = best_range;
        candidate.score     = best_score;
        candidate.amplitude = peaks[3*m][i].value;
        if (best_score >= cfg.min_score) begin
          place = found_count;
          for (int k = 0; k < found_count; k++)
            if (candidate.score > found[k].score ||
                (candidate.score == found[k].score && candidate.amplitude > found[k].amplitude)) begin
              place = k;
              break;
            end
          for (int k = found_count; k > place; k--)
            found[k] = found[k - 1];
          found[place] = candidate;
          found_count++;
        end
      end
      return_count[m] = (found_count < RETURNS) ? found_count : RETURNS;
      for (int k = 0; k < return_count[m]; k++)
        returns[m][k] = found[k];
    endfunction

    static function bit [63:0] pack(int frame, int m, int index, bit empty, bit saturated, return_t value);
      bit [63:0] word;
      word = 0;
      word[63:48] = 16'(frame);
      word[47:46] = 2'(m);
      word[45]    = index[0];
      word[44]    = empty;
      if (!empty) begin
        word[43:42] = 2'(value.score);
        word[41]    = saturated;
        word[26 +: RANGE_W] = RANGE_W'(value.range);
        word[25:0]  = 26'(value.amplitude);
      end
      return word;
    endfunction

    // A count of 65,535 in bins 0 to N - 1 of any histogram of the macropixel
    function bit saturated_in(int m, serow_config cfg);
      for (int p = 0; p < PERIODS; p++)
        for (int n = 0; n < cfg.nbins[p]; n++)
          if (count[3 * m + p][n] >= MAX_COUNT)
            return 1;
      return 0;
    endfunction

    // Eight result words of the frame on one configuration
    function void compute(serow_config cfg);
      return_t none;
      none = '0;
      for (int h = 0; h < BANKS; h++) begin
        filter(h, cfg);
        pick(h, cfg);
      end
      for (int m = 0; m < MACROPIXELS; m++) begin
        pair(m, cfg);
        saturated[m] = saturated_in(m, cfg);
        for (int index = 0; index < RETURNS; index++)
          if (index < return_count[m])
            words[2*m + index] = pack(number, m, index, 0, saturated[m], returns[m][index]);
          else
            words[2*m + index] = pack(number, m, index, 1, 0, none);
      end
    endfunction

    function string peak_image(int h);
      string text;
      text = $sformatf("h%0d:", h);
      for (int k = 0; k < peak_count[h]; k++)
        text = {text, $sformatf(" n%0d/b%0d/y%0d", peaks[h][k].bin, peaks[h][k].position, peaks[h][k].value)};
      return text;
    endfunction
  endclass

  function automatic int word_range(bit [63:0] word);
    return int'(word[26 +: RANGE_W]);
  endfunction

  function automatic string word_image(bit [63:0] word);
    return $sformatf("%016h (frame %0d mp %0d idx %0d empty %0d conf %0d sat %0d range %0d amp %0d)", word,
                     word[63:48], word[47:46], word[45], word[44], word[43:42], word[41], word_range(word), word[25:0]);
  endfunction

  // ==========================================================================
  // Bank queues
  // ==========================================================================

  // The most events that each queue can hold, at the slowest drain allowed of
  // one read every two cycles. It is kept in half events and rounded up, which
  // covers two reads in a row followed by two cycles without one.
  class serow_queues;
    int waiting[BANKS];
    int taken[BANKS][4];
    bit draining;

    // Ingress and queues at the fastest pace of the specification
    int queued[BANKS];
    bit read_last[BANKS];
    bit read_before[BANKS];
    int port_bank;
    int skid[$];
    int head_wait;
    int waited;

    function new();
      reset();
    endfunction

    function void reset();
      for (int h = 0; h < BANKS; h++) begin
        waiting[h] = 0;
        for (int k = 0; k < 4; k++)
          taken[h][k] = 0;
        queued[h]      = 0;
        read_last[h]   = 0;
        read_before[h] = 0;
      end
      draining  = 1;
      port_bank = -1;
      skid.delete();
      head_wait = -1;
      waited    = -1;
    endfunction

    // Taken at edge k, an event is in the port register in cycle k + 1 and in
    // its queue from cycle k + 2 (Serow-RUE specification, section 2)
    function void push(int h, longint cycle);
      taken[h][cycle % 4]++;
      port_bank = h;
    endfunction

    // Called for every cycle. A cycle in which the port is held in a frame
    // drains nothing, because the events behind the held head wait in ingress
    // for as long.
    function void step(longint cycle, bit held);
      for (int h = 0; h < BANKS; h++) begin
        if (draining && waiting[h] > 0)
          waiting[h]--;
        waiting[h] += 2 * taken[h][(cycle + 2) % 4];
        taken[h][(cycle + 2) % 4] = 0;
      end
      draining = !held;
    endfunction

    function int most(int h);
      return (waiting[h] + 1) / 2;
    endfunction

    function int most_any();
      int largest;
      largest = 0;
      for (int h = 0; h < BANKS; h++)
        if (most(h) > largest)
          largest = most(h);
      return largest;
    endfunction

    // One edge of ingress. The head is the oldest photon of the skid buffer, or
    // the one in the port register while the buffer is empty, and it waits in
    // a cycle in which its queue is full. Otherwise it enters the queue at the
    // edge that ends the cycle. A bank gives up the oldest event of its queue
    // at every edge at which it holds one, unless it gave one up two edges
    // before, since the write of that event takes the port then.
    function void advance();
      int head;
      waited = head_wait;
      head = (skid.size() > 0) ? skid[0] : port_bank;
      head_wait = (head >= 0 && queued[head] >= QUEUE_DEPTH) ? head : -1;

      for (int h = 0; h < BANKS; h++) begin
        bit read;
        read = queued[h] > 0 && !read_before[h];
        if (read)
          queued[h]--;
        read_before[h] = read_last[h];
        read_last[h]   = read;
      end

      if (head >= 0 && head_wait < 0) begin
        queued[head]++;
        if (skid.size() > 0)
          void'(skid.pop_front());
        else
          port_bank = -1;
      end
      if (port_bank >= 0)
        skid.push_back(port_bank);
      port_bank = -1;
    endfunction

    // No event waits and no bank read in the last two edges
    function bit idle();
      if (port_bank >= 0 || skid.size() > 0)
        return 0;
      for (int h = 0; h < BANKS; h++)
        if (queued[h] > 0 || read_last[h] || read_before[h])
          return 0;
      return 1;
    endfunction
  endclass

  // ==========================================================================
  // Frame state, drop counters and frame counter
  // ==========================================================================

  class serow_slice;
    serow_config working;
    serow_queues queues;
    bit          in_frame;
    serow_frame  open;
    int          frames;
    int          drop_outside;
    int          drop_period;
    int          drop_bin;
    int          drop_kind;
    int          drop_start;
    int          drop_end;

    function new();
      working = new();
      queues  = new();
      reset();
    endfunction

    // Core reset, configuration handled by the caller
    function void reset();
      queues.reset();
      in_frame     = 0;
      open         = null;
      frames       = 0;
      drop_outside = 0;
      drop_period  = 0;
      drop_bin     = 0;
      drop_kind    = 0;
      drop_start   = 0;
      drop_end     = 0;
    endfunction

    // One transferred event, in the order of Table 3
    function take_t take(bit [31:0] event_word, longint cycle, output serow_frame closed);
      bit [1:0] kind;
      int period;
      int bin;
      closed = null;
      kind   = event_word[31:30];
      period = int'(event_word[27:26]);
      bin    = event_bin(event_word);
      if (kind == KIND_RESERVED) begin
        drop_kind = saturate_drop(drop_kind);
        return TAKE_DROP_KIND;
      end
      if (kind == KIND_PHOTON) begin
        if (!in_frame) begin
          drop_outside = saturate_drop(drop_outside);
          return TAKE_DROP_OUTSIDE;
        end
        if (period == 3) begin
          drop_period = saturate_drop(drop_period);
          return TAKE_DROP_PERIOD;
        end
        if (bin >= working.nbins[period]) begin
          drop_bin = saturate_drop(drop_bin);
          return TAKE_DROP_BIN;
        end
        open.add(3 * int'(event_word[29:28]) + period, bin);
        queues.push(3 * int'(event_word[29:28]) + period, cycle);
        return TAKE_COUNTED;
      end
      if (kind == KIND_START) begin
        if (in_frame) begin
          drop_start = saturate_drop(drop_start);
          return TAKE_DROP_START;
        end
        in_frame = 1;
        open = new(int'(event_word[15:0]));
        return TAKE_OPENED;
      end
      if (!in_frame) begin
        drop_end = saturate_drop(drop_end);
        return TAKE_DROP_END;
      end
      in_frame = 0;
      closed = open;
      open = null;
      return TAKE_CLOSED;
    endfunction

    // Whether ev_ready as sampled in a cycle is allowed. In a frame the register
    // falls only in the cycle after the head has waited for a full queue.
    function bit port_cycle(longint cycle, bit ready);
      bit allowed;
      allowed = ready || !in_frame || queues.most_any() >= QUEUE_DEPTH;
      queues.step(cycle, in_frame && !ready);
      queues.advance();
      return allowed;
    endfunction

    // Bank whose full queue the head waited for in the cycle before, or -1.
    // ev_ready, a register, must then be low.
    function int hold_bank();
      return queues.waited;
    endfunction

    function void frame_done();
      frames = (frames + 1) % 65536;
    endfunction

    function bit [31:0] drops_a();
      return {8'(drop_kind), 8'(drop_bin), 8'(drop_period), 8'(drop_outside)};
    endfunction

    function bit [15:0] drops_b_core();
      return {8'(drop_end), 8'(drop_start)};
    endfunction
  endclass

endpackage
