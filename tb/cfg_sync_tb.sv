// ============================================================================
// cfg_sync_tb.sv
// Apply and status handshakes under resets of either domain
// ============================================================================

`timescale 1ns/100fs

module cfg_sync_tb;

  import serow_pkg::*;

  typedef logic [31:0] cfg_t;

  localparam int   WORD_W       = $bits(status_t);
  localparam int   INDEX_W      = WORD_W / 2;
  localparam int   CFG_INDEX_W  = $bits(cfg_t) / 2;
  localparam cfg_t CFG_DEFAULT  = '0;
  localparam int   FOLLOW_LIMIT = 40;
  localparam int   SETTLE       = 4;
  localparam int   TRIAL_WAIT   = 48;
  localparam int   START_WAIT   = 80;
  localparam int   CLEAR_CYCLES = 24;
  localparam int   PACKET_BYTES = 6;
  localparam int   PHASES       = 8;
  localparam int   APPLY_PHASES = 12;
  localparam int   TAKE_DUE     = 2;
  localparam int   ACK_FALL_DUE = 10;
  localparam int   DRAIN        = 32;
  localparam int   KINDS        = 3;
  localparam int   MODES        = 4;

  localparam int CORE_LENGTHS [5]       = '{1, 2, 3, 4, 37};
  localparam int RING_LENGTHS [5]       = '{1, 2, 3, 4, 9};
  localparam int APPLY_CORE_LENGTHS [6] = '{1, 2, 4, 10, 16, 37};

  // Status handshake states in order, as {status_request, status_request_ring,
  // status_ack, status_ack_core}
  localparam logic [3:0] PHASE_STATE [PHASES] = '{4'b0000, 4'b1000, 4'b1100, 4'b1110,
                                                  4'b1111, 4'b0111, 4'b0011, 4'b0001};
  localparam string PHASE_NAME [PHASES] = '{"request due", "request crossing", "load due", "acknowledge crossing",
                                            "request fall due", "fall crossing", "acknowledge fall due",
                                            "acknowledge fall crossing"};

  // Apply handshake states in order, as {cfg_request, cfg_request_core,
  // cfg_ack, cfg_ack_ring, load_pending}
  localparam logic [4:0] APPLY_PHASE_STATE [APPLY_PHASES] = '{5'b00000, 5'b10000, 5'b11000, 5'b11101,
                                                              5'b11100, 5'b11111, 5'b11110, 5'b01111,
                                                              5'b01110, 5'b00111, 5'b00110, 5'b00010};
  localparam string APPLY_PHASE_NAME [APPLY_PHASES] = '{"idle", "request crossing", "take due",
                                                        "load pending, acknowledge crossing",
                                                        "loaded, acknowledge crossing",
                                                        "load pending, request fall due", "loaded, request fall due",
                                                        "load pending, request fall crossing",
                                                        "loaded, request fall crossing",
                                                        "load pending, request low", "acknowledge fall due",
                                                        "acknowledge fall crossing"};
  localparam string KIND_NAME [KINDS] = '{"core", "ring", "both"};
  localparam string MODE_NAME [MODES] = '{"free", "one frame", "back-to-back frames", "one frame, BIST clear"};

  // ==========================================================================
  // Settings
  // ==========================================================================
  // The ring clock runs a little off its constrained 40 ns, so that the two
  // clocks drift through every phase of each other.
  real    core_period;
  real    ring_period;
  longint core_ps;
  longint ring_ps;
  int     trials;
  int     shown;
  bit     keep_start;

  initial begin
    if (!$value$plusargs("core_period=%f", core_period)) core_period = 6.666;
    if (!$value$plusargs("ring_period=%f", ring_period)) ring_period = 40.022;
    if (!$value$plusargs("trials=%d", trials)) trials = 400;
    if (!$value$plusargs("shown=%d", shown)) shown = 8;
    keep_start = $test$plusargs("keep_start");
    core_ps    = longint'(core_period * 1000.0);
    ring_ps    = longint'(ring_period * 1000.0);
  end

  // ==========================================================================
  // Clocks, resets and the unit
  // ==========================================================================
  logic    core_clk    = 1'b0;
  logic    ring_clk    = 1'b0;
  logic    core_rst_in = 1'b0;
  logic    ring_rst_in = 1'b0;
  wire     core_reset_n;
  wire     ring_reset_n;
  status_t status;
  wire     status_t mirror;
  wire     mirror_core_ready;
  wire     core_ready;
  logic    clear_done;
  cfg_t    master;
  logic    apply_write;
  wire     apply_pending;
  wire     cfg_t cfg;
  wire     cfg_hold;
  logic    frame_open;
  logic    frame_end;
  logic    scan_busy;
  logic    mbist_busy;

  // Core edges fall on odd and ring edges on even picoseconds while both
  // periods are even numbers of picoseconds, so the two never coincide. The
  // reset inputs change half a picosecond off the grid, away from both.
  initial begin
    #0;
    #3.001;
    forever begin
      core_clk = 1'b1;
      #((core_ps / 2) * 1ps);
      core_clk = 1'b0;
      #((core_ps - core_ps / 2) * 1ps);
    end
  end

  initial begin
    #0;
    #10.000;
    forever begin
      ring_clk = 1'b1;
      #((ring_ps / 2) * 1ps);
      ring_clk = 1'b0;
      #((ring_ps - ring_ps / 2) * 1ps);
    end
  end

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_in),
    .test_mode (1'b0),
    .rst_n_out (core_reset_n)
  );

  reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_in),
    .test_mode (1'b0),
    .rst_n_out (ring_reset_n)
  );

  cfg_sync #(
    .cfg_t       (cfg_t),
    .CFG_DEFAULT (CFG_DEFAULT)
  ) dut (
    .scan_en           (1'b0),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_reset_n),
    .master            (master),
    .apply_write       (apply_write),
    .bist_write        (1'b0),
    .apply_pending     (apply_pending),
    .bist_pending      (),
    .applied_valid     (),
    .mirror            (mirror),
    .mirror_core_ready (mirror_core_ready),
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n),
    .frame_open        (frame_open),
    .frame_end         (frame_end),
    .scan_busy         (scan_busy),
    .mbist_busy        (mbist_busy),
    .clear_done        (clear_done),
    .status            (status),
    .cfg               (cfg),
    .core_ready        (core_ready),
    .cfg_hold          (cfg_hold),
    .bist_start        ()
  );

  // Clear after a core reset, shortened
  int clear_count;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      clear_count <= 0;
      clear_done  <= 1'b0;
    end else if (clear_count == CLEAR_CYCLES) begin
      clear_done <= 1'b1;
    end else begin
      clear_count <= clear_count + 1;
    end
  end

  // ==========================================================================
  // Status words
  // ==========================================================================
  // Word n carries n and its complement, so neither zero nor a torn word
  // decodes. It is offered at core edge n and can only be captured at edge
  // n + 1, whose time and the core_ready sampled there are kept.
  realtime edge_time [$];
  bit      ready_before [$];
  longint  offered;

  function automatic status_t word_of(longint index);
    logic [INDEX_W-1:0] value;
    value = INDEX_W'(index);
    return status_t'({value, ~value});
  endfunction

  function automatic longint index_of(status_t value);
    logic [INDEX_W-1:0] upper;
    logic [INDEX_W-1:0] lower;
    upper = value[2*INDEX_W-1:INDEX_W];
    lower = value[INDEX_W-1:0];
    if ($isunknown(value) || lower !== ~upper || value !== word_of(upper) || upper + 1 >= edge_time.size()) return -1;
    return longint'(upper);
  endfunction

  initial begin
    status  = word_of(0);
    offered = 1;
    edge_time.push_back(0.0);
    ready_before.push_back(1'b0);
  end

  always @(posedge core_clk) begin
    edge_time.push_back($realtime);
    ready_before.push_back(core_ready === 1'b1);
    status <= word_of(offered);
    offered++;
  end

  // ==========================================================================
  // Configuration words
  // ==========================================================================
  // Master word n carries n and its complement, like a status word, so the
  // default (zero) and a mix of two words do not decode.
  function automatic cfg_t cfg_word(longint index);
    logic [CFG_INDEX_W-1:0] value;
    value = CFG_INDEX_W'(index);
    return cfg_t'({value, ~value});
  endfunction

  function automatic string cfg_name(cfg_t value);
    logic [CFG_INDEX_W-1:0] upper;
    upper = value[2*CFG_INDEX_W-1:CFG_INDEX_W];
    if ($isunknown(value)) return $sformatf("%h", value);
    if (value === CFG_DEFAULT) return "the default";
    if (value === cfg_word(upper)) return $sformatf("word %0d", upper);
    return $sformatf("%h, which is no word", value);
  endfunction

  // ==========================================================================
  // Ring node
  // ==========================================================================
  // Packets of six bytes, one byte per ring cycle, end at byte 5 in a register
  // write, which changes the master copy, or in an apply, which strobes
  // apply_write for one ring cycle. The node shares the ring reset, which drops
  // a strobe and returns the master copy to its reset value. After a reset
  // the first packet is an apply whose strobe comes in one of the first seven
  // cycles, the first cycle included. Some apply trials strobe an apply with
  // a new master copy in every ring cycle, which the node never does, so that
  // an apply lands in every ring cycle in which no transfer is pending.
  localparam bit PACKET_APPLY [5] = '{1'b0, 1'b1, 1'b0, 1'b1, 1'b1};

  cfg_t   master_word    = CFG_DEFAULT;
  logic   apply_slot     = 1'b0;
  longint master_writes  = 0;
  int     packet         = 0;
  bit     dense          = 1'b0;
  int     byte_wait      = 0;
  int     restart_delay  = 0;
  int     ring_resets    = 0;
  event   apply_ahead;

  assign master      = ring_reset_n === 1'b1 ? master_word : CFG_DEFAULT;
  assign apply_write = apply_slot && ring_reset_n === 1'b1;

  always @(negedge ring_reset_n) begin
    ring_resets++;
    restart_delay = ring_resets % 7;
  end

  always @(posedge ring_clk) begin
    if (ring_reset_n !== 1'b1) begin
      master_word <= CFG_DEFAULT;
      apply_slot  <= restart_delay == 0;
      packet      = restart_delay == 0 ? 2 : 1;
      byte_wait   = restart_delay == 0 ? PACKET_BYTES - 1 : restart_delay - 1;
    end else if (dense) begin
      master_writes++;
      master_word <= cfg_word(master_writes);
      apply_slot  <= 1'b1;
    end else if (byte_wait == 0) begin
      if (PACKET_APPLY[packet % 5]) begin
        apply_slot <= 1'b1;
      end else begin
        master_writes++;
        master_word <= cfg_word(master_writes);
        apply_slot  <= 1'b0;
      end
      byte_wait = PACKET_BYTES - 1 + packet % 3;
      packet++;
    end else begin
      if (byte_wait == 3 && PACKET_APPLY[packet % 5]) -> apply_ahead;
      apply_slot <= 1'b0;
      byte_wait--;
    end
  end

  // ==========================================================================
  // Core traffic
  // ==========================================================================
  // A frame starts only while the event port would take it (core ready, no
  // hold, no BIST), holds a load back from its start to the end of its scan,
  // and is dropped by a core reset like the ingress and the scan. With
  // clear_busy the BIST controller is busy during the clear after a core
  // reset, as in the slice. Without it a load can follow a take at once,
  // which shows a copy reopened between the two.
  bit frame_wanted   = 1'b0;
  bit frame_on_rise  = 1'b0;
  bit frames_running = 1'b0;
  bit clear_busy     = 1'b0;
  int frame_length   = 1;
  int scan_length    = 1;
  int frame_gap      = 1;
  int frame_state    = 0;
  int frame_left;
  int scan_left;
  int gap_left;
  int frames         = 0;

  assign mbist_busy = clear_busy && !clear_done;

  always @(posedge dut.cfg_request) begin
    if (frame_on_rise) begin
      frame_wanted  = 1'b1;
      frame_on_rise = 1'b0;
    end
  end

  always @(posedge core_clk or negedge core_reset_n) begin
    if (core_reset_n !== 1'b1) begin
      frame_state  = 0;
      frame_wanted = 1'b0;
      gap_left     = frame_gap;
      frame_open <= 1'b0;
      frame_end  <= 1'b0;
      scan_busy  <= 1'b0;
    end else begin
      frame_end <= 1'b0;
      case (frame_state)
        0: begin
          if (frames_running && gap_left > 0) begin
            gap_left--;
          end else if ((frame_wanted || frames_running) && core_ready === 1'b1 && cfg_hold === 1'b0
                       && mbist_busy === 1'b0) begin
            frame_wanted = 1'b0;
            frame_state  = 1;
            frame_left   = frame_length;
            frames++;
            frame_open <= 1'b1;
          end
        end
        1: begin
          if (frame_left > 0) begin
            frame_left--;
          end else begin
            frame_state = 2;
            scan_left   = scan_length;
            frame_end <= 1'b1;
          end
        end
        default: begin
          if (scan_left > 0) begin
            scan_left--;
            scan_busy <= 1'b1;
          end else begin
            frame_state = 0;
            gap_left    = frame_gap;
            scan_busy  <= 1'b0;
            frame_open <= 1'b0;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Faults
  // ==========================================================================
  int      kind = -1;
  bit      apply_trial = 1'b0;
  int      faults [string];
  bit      trial_checks [string];
  realtime core_edge = -1.0;
  realtime ring_edge = -1.0;
  int      apply_phase_first;
  int      trials_mode = 0;
  bit      phase_taken;

  task automatic fault(string check, string text);
    string where;
    where = kind < 0 ? "power-up" : {KIND_NAME[kind], " reset"};
    if (kind >= 0 && apply_trial) begin
      where = {where, " in an apply trial (", MODE_NAME[trials_mode], ", ",
               phase_taken ? (apply_phase_first < APPLY_PHASES ? APPLY_PHASE_NAME[apply_phase_first] : "other")
                           : "before it", ")"};
    end
    if (!faults.exists(check)) faults[check] = 0;
    faults[check]++;
    trial_checks[check] = 1'b1;
    if (faults[check] <= shown) begin
      $display("check_handshakes: FAIL (%s) at %0.3f ns after a %s: %s", check, $realtime, where, text);
      $error("check_handshakes: FAIL (%s) %s", check, text);
    end
  endtask

  always @(posedge core_clk) begin
    core_edge = $realtime;
    if (core_edge == ring_edge) fault("clocks", "a core and a ring edge coincide, so the run has races");
  end

  always @(posedge ring_clk) begin
    ring_edge = $realtime;
    if (core_edge == ring_edge) fault("clocks", "a core and a ring edge coincide, so the run has races");
  end

  // ==========================================================================
  // Reset windows
  // ==========================================================================
  // A window ends when both resets have been released at the unit. The mirror
  // must then show a word captured after that edge within 40 ring cycles, and
  // the handshake is held to its order from a few ring cycles later on.
  realtime released_at    = -1.0;
  bit      follow_pending = 1'b0;
  bit      ring_reset_seen = 1'b0;
  bit      powered        = 1'b0;
  int      windows        = 0;
  int      follows        = 0;
  realtime longest_follow = 0.0;
  int      overlaps       = 0;
  bit      overlap_seen;

  function automatic bit quiet();
    return released_at >= 0.0 && core_reset_n === 1'b1 && ring_reset_n === 1'b1
           && $realtime >= released_at + SETTLE * ring_period;
  endfunction

  always @(core_reset_n or ring_reset_n) begin
    if (core_reset_n === 1'b1 && ring_reset_n === 1'b1) begin
      released_at    = $realtime;
      follow_pending = 1'b1;
      windows++;
    end else begin
      follow_pending = 1'b0;
    end
    if (ring_reset_n === 1'b0) ring_reset_seen = 1'b1;
    if (core_reset_n === 1'b0 && ring_reset_n === 1'b0) begin
      overlap_seen = 1'b1;
      powered      = 1'b1;
    end
  end

  always @(posedge ring_clk) begin
    if (follow_pending && $realtime > released_at + FOLLOW_LIMIT * ring_period + 0.001) begin
      fault("d", $sformatf("no word captured after the release at %0.3f ns was mirrored within %0d ring cycles",
                           released_at, FOLLOW_LIMIT));
      follow_pending = 1'b0;
    end
  end

  // ==========================================================================
  // Phase at each reset
  // ==========================================================================
  // The phase is the handshake as the edge at which the reset takes effect
  // leaves it, apart from the reset itself. Only the first reset of a trial
  // is counted, in the handshake that the trial sweeps.
  int phase_hits [KINDS][PHASES + 1];
  int phase_faulted [KINDS][PHASES + 1];
  int phase_first;
  int apply_phase_hits [KINDS][APPLY_PHASES + 1];
  int apply_phase_faulted [KINDS][APPLY_PHASES + 1];

  function automatic int phase_of(logic [3:0] state);
    for (int phase = 0; phase < PHASES; phase++) begin
      if (state === PHASE_STATE[phase]) return phase;
    end
    return PHASES;
  endfunction

  function automatic int apply_phase_of(logic [4:0] state);
    for (int phase = 0; phase < APPLY_PHASES; phase++) begin
      if (state === APPLY_PHASE_STATE[phase]) return phase;
    end
    return APPLY_PHASES;
  endfunction

  // At a core edge the core's flops step and the ring's stand
  function automatic logic [4:0] apply_state_core();
    logic ack_next;
    logic pending_next;
    ack_next     = dut.request_seen ? 1'b1 : (!dut.cfg_request_core && !dut.load_pending) ? 1'b0 : dut.cfg_ack;
    pending_next = dut.request_seen ? 1'b1 : dut.fire_load ? 1'b0 : dut.load_pending;
    return {dut.cfg_request, dut.u_sync_cfg_request.sync_first, ack_next, dut.cfg_ack_ring, pending_next};
  endfunction

  // At a ring edge the ring's flops step and the core's stand
  function automatic logic [4:0] apply_state_ring();
    logic request_next;
    request_next = (dut.cfg_request && dut.cfg_ack_ring) ? 1'b0
                   : (dut.apply_accept || dut.reload_offer) ? 1'b1 : dut.cfg_request;
    return {request_next, dut.cfg_request_core, dut.cfg_ack, dut.u_sync_cfg_ack.sync_first, dut.load_pending};
  endfunction

  always @(posedge core_clk) begin
    if (u_core_reset_sync.sync_first === 1'b0 && u_core_reset_sync.sync_second === 1'b1
        && kind >= 0 && !phase_taken) begin
      if (apply_trial) begin
        apply_phase_first = apply_phase_of(apply_state_core());
        apply_phase_hits[kind][apply_phase_first]++;
      end else begin
        phase_first = phase_of({!dut.status_ack_core, dut.status_request_ring, dut.status_ack,
                                dut.u_sync_status_ack.sync_first});
        phase_hits[kind][phase_first]++;
      end
      phase_taken = 1'b1;
    end
  end

  always @(posedge ring_clk) begin
    if (u_ring_reset_sync.sync_first === 1'b0 && u_ring_reset_sync.sync_second === 1'b1
        && kind >= 0 && !phase_taken) begin
      if (apply_trial) begin
        apply_phase_first = apply_phase_of(apply_state_ring());
        apply_phase_hits[kind][apply_phase_first]++;
      end else begin
        phase_first = phase_of({dut.status_request, dut.u_sync_status_request.sync_first,
                                dut.status_request_ring, dut.status_ack_core});
        phase_hits[kind][phase_first]++;
      end
      phase_taken = 1'b1;
    end
  end

  // ==========================================================================
  // (a) Holding register still before each load
  // ==========================================================================
  // Checked at the gated clock of the mirror flops, so every load is seen,
  // including one at the edge at which a ring reset takes effect.
  realtime hold_changed = 0.0;
  realtime last_load    = -1.0;
  realtime least_gap    = 1.0e9;
  realtime round_least;
  longint  loads        = 0;

  always @(dut.status_hold or dut.core_ready_hold) begin
    hold_changed = $realtime;
  end

  always @(negedge ring_reset_n) begin
    last_load = -1.0;
  end

  always @(posedge dut.mirror_clk) begin
    if (ring_reset_n === 1'b1) begin
      realtime gap;
      loads++;
      gap = $realtime - hold_changed;
      if (gap < least_gap) least_gap = gap;
      if (gap < core_period) begin
        fault("a", $sformatf("the mirror loads %0.3f ns after the holding register changed, under one core period",
                             gap));
      end

      // (c) one request at a time: loads a full round apart
      round_least = 4.0 * (ring_period + core_period);
      if (last_load >= 0.0 && $realtime - last_load < round_least) begin
        fault("c", $sformatf("two loads %0.3f ns apart, under the %0.3f ns of a four-phase round",
                             $realtime - last_load, round_least));
      end
      last_load = $realtime;
    end
  end

  // ==========================================================================
  // (b) Mirror at the ports
  // ==========================================================================
  // Sampled between ring edges. A change took place at the last ring edge.
  status_t shown_word;
  logic    shown_ready;
  longint  shown_index = -1;
  longint  changes     = 0;

  always @(negedge ring_clk) begin
    if (ring_reset_seen) begin
      if ($isunknown({mirror, mirror_core_ready})) begin
        fault("b", $sformatf("the mirror is unknown (%h, ready %b)", mirror, mirror_core_ready));
      end else if (ring_reset_n === 1'b0) begin
        if (mirror !== '0 || mirror_core_ready !== 1'b0) begin
          fault("b", $sformatf("the mirror holds %h during a ring reset", mirror));
        end
      end else if ({mirror, mirror_core_ready} !== {shown_word, shown_ready}) begin
        longint  index;
        realtime captured;
        index = index_of(mirror);
        changes++;
        if (index < 0) begin
          fault("b", $sformatf("the mirror shows %h, which no core edge offered", mirror));
        end else begin
          captured = edge_time[index + 1];
          if (ring_edge - captured < core_period) begin
            fault("b", $sformatf("word %0d was captured at %0.3f ns and loaded %0.3f ns later, under one core period",
                                 index, captured, ring_edge - captured));
          end
          if (index <= shown_index) begin
            fault("b", $sformatf("word %0d follows word %0d", index, shown_index));
          end
          if (mirror_core_ready !== ready_before[index + 1]) begin
            fault("b", $sformatf("word %0d comes with core ready %b, captured with %b", index, mirror_core_ready,
                                 ready_before[index + 1]));
          end

          // (d) first word captured after the window
          if (follow_pending && captured > released_at) begin
            follows++;
            follow_pending = 1'b0;
            if (ring_edge - released_at > longest_follow) longest_follow = ring_edge - released_at;
          end
          shown_index = index;
        end
      end
    end
    shown_word  = mirror;
    shown_ready = mirror_core_ready;
  end

  // ==========================================================================
  // (c) Handshake order
  // ==========================================================================
  // With one request in the loop, each step follows the step before it
  // through a two-flop synchronizer, so an acknowledge step comes more than
  // two ring periods after the request step and a request step more than two
  // core periods after the acknowledge step. A second request in the loop
  // still steps in order, but sooner.
  logic [1:0] pair_seen    = 2'bxx;
  realtime    pair_changed = 0.0;
  longint     steps        = 0;

  function automatic logic [1:0] next_pair(logic [1:0] pair);
    case (pair)
      2'b00:   return 2'b10;
      2'b10:   return 2'b11;
      2'b11:   return 2'b01;
      default: return 2'b00;
    endcase
  endfunction

  always @(dut.status_request or dut.status_ack) begin
    logic [1:0] pair;
    realtime    least;
    pair  = {dut.status_request, dut.status_ack};
    least = pair[1] != pair_seen[1] ? 2.0 * core_period : 2.0 * ring_period;
    if (quiet() && !$isunknown(pair_seen)) begin
      steps++;
      if (pair !== next_pair(pair_seen)) begin
        fault("c", $sformatf("(request, acknowledge) moves from %b to %b", pair_seen, pair));
      end else if ($realtime - pair_changed <= least) begin
        fault("c", $sformatf("(request, acknowledge) moves from %b to %b %0.3f ns after the step before, %s",
                             pair_seen, pair, $realtime - pair_changed, "within two synchronizer periods"));
      end
    end
    pair_seen    = pair;
    pair_changed = $realtime;
  end

  // ==========================================================================
  // (e) Capture only as the request rises
  // ==========================================================================
  // The crossing table has the status captured when the request is raised.
  // Sampled between core edges, a change of the holding register must come
  // with a rise of the request.
  status_t hold_seen;
  logic    hold_ready_seen;
  logic    request_seen = 1'bx;
  longint  captures     = 0;

  always @(negedge core_clk) begin
    if ({dut.status_hold, dut.core_ready_hold} !== {hold_seen, hold_ready_seen} && request_seen !== 1'bx) begin
      captures++;
      if (!(request_seen === 1'b0 && dut.status_request === 1'b1)) begin
        fault("e", $sformatf("the holding register changed while the request went from %b to %b", request_seen,
                             dut.status_request));
      end
    end
    hold_seen       = dut.status_hold;
    hold_ready_seen = dut.core_ready_hold;
    request_seen    = dut.status_request;
  end

  // ==========================================================================
  // Applied copy at the ports
  // ==========================================================================
  // An apply is taken when apply_pending is low at its edge, as the ring node
  // counts it. The copy it takes is the master copy at that edge. The unit's
  // applied copy has no reset, so the copy is unknown until the first apply.
  cfg_t    applied_copy = 'x;
  cfg_t    applied_at_edge;
  longint  applies_offered  = 0;
  longint  applies_taken    = 0;
  longint  first_offered    = 0;
  longint  first_taken      = 0;
  int      since_release    = 0;

  always @(posedge ring_clk) begin
    if (ring_reset_n === 1'b1) begin
      if (apply_write === 1'b1) begin
        applies_offered++;
        if (since_release == 0) first_offered++;
        if (apply_pending === 1'b0) begin
          applied_copy = master;
          applies_taken++;
          if (since_release == 0) first_taken++;
        end else if (apply_pending !== 1'b1) begin
          applied_copy = 'x;
        end
      end
      since_release++;
    end else begin
      since_release = 0;
    end
  end

  always @(posedge core_clk) begin
    applied_at_edge = applied_copy;
  end

  // ==========================================================================
  // (f) Each request taken once
  // ==========================================================================
  // A take is a rise of request_seen, or a rise of load_pending without one.
  // It belongs to the last request that rose more than one core period
  // before it, the least time through the synchronizer, and must come before
  // the fall of that request has passed the synchronizer.
  realtime rise_time [$];
  realtime fall_time [$];
  int      rise_takes [$];
  logic    request_level   = 1'bx;
  longint  takes           = 0;
  longint  takes_in_reset  = 0;
  longint  first_takes     = 0;
  bit      seen_before     = 1'b0;
  bit      pending_before  = 1'b0;
  int      core_since      = 0;

  initial begin
    #1;
    if (dut.cfg_request === 1'b1 && rise_time.size() == 0) begin
      rise_time.push_back(0.0);
      fall_time.push_back(-1.0);
      rise_takes.push_back(0);
    end
  end

  always @(dut.cfg_request) begin
    if (dut.cfg_request === 1'b1 && request_level !== 1'b1) begin
      rise_time.push_back($realtime);
      fall_time.push_back(-1.0);
      rise_takes.push_back(0);
    end else if (dut.cfg_request !== 1'b1 && request_level === 1'b1 && rise_time.size() > 0) begin
      if (rise_time[$] == $realtime) begin
        void'(rise_time.pop_back());
        void'(fall_time.pop_back());
        void'(rise_takes.pop_back());
      end else begin
        fall_time[fall_time.size() - 1] = $realtime;
      end
    end
    request_level = dut.cfg_request;
  end

  task automatic take(realtime at);
    int rise;
    takes++;
    if (core_reset_n !== 1'b1) takes_in_reset++;
    if (core_since == 1) first_takes++;
    rise = rise_time.size() - 1;
    while (rise >= 0 && at - rise_time[rise] <= core_period) rise--;
    if (rise < 0 || (fall_time[rise] >= 0.0 && at > fall_time[rise] + 2.0 * core_period + 0.001)) begin
      if (powered) fault("f", $sformatf("a take at %0.3f ns, but no request is raised or crossing", at));
    end else begin
      if (rise_takes[rise] > 0 && powered) begin
        fault("f", $sformatf("the request raised at %0.3f ns%s is taken a second time at %0.3f ns", rise_time[rise],
                             fall_time[rise] >= 0.0 ? $sformatf(" (dropped at %0.3f ns)", fall_time[rise]) : "",
                             at));
      end
      rise_takes[rise]++;
    end
  endtask

  // ==========================================================================
  // (g) Applied copy still from the take to the load
  // ==========================================================================
  // A transfer opens with a rise of load_pending and closes at the load or at
  // the core reset that clears load_pending. The applied copy must not change
  // in between, nor within one core period before the load edge.
  bit      transfer_open  = 1'b0;
  realtime transfer_take;
  cfg_t    transfer_copy;
  realtime applied_changed = -1.0;
  realtime least_load_gap  = 1.0e9;
  longint  transfers       = 0;
  longint  cancelled       = 0;
  longint  copy_loads      = 0;
  bit      load_edge       = 1'b0;
  realtime changed_at_edge = -1.0;

  always @(dut.applied) begin
    if (transfer_open && powered) begin
      fault("g", $sformatf("the applied copy changes to %s while the take at %0.3f ns waits for its load",
                           cfg_name(dut.applied), transfer_take));
    end
    applied_changed = $realtime;
  end

  always @(posedge core_clk) begin
    load_edge       = dut.fire_load === 1'b1 && core_reset_n === 1'b1;
    changed_at_edge = applied_changed;
    if (core_reset_n === 1'b1) core_since++;
    else core_since = 0;
  end

  // ==========================================================================
  // (h) Working copy loaded whole from an applied copy
  // ==========================================================================
  // Sampled between core edges. Each load must give the applied copy that
  // stood at its take, a core reset gives the default, and the working copy
  // changes at no other time.
  cfg_t cfg_seen = 'x;

  always @(negedge core_clk) begin
    bit seen_now;
    bit pending_now;
    seen_now    = dut.request_seen === 1'b1;
    pending_now = dut.load_pending === 1'b1;

    // Takes and transfers
    if ((seen_now && !seen_before) || (pending_now && !pending_before && !seen_before)) take(core_edge);
    if (pending_now && !pending_before) begin
      transfers++;
      transfer_open = 1'b1;
      transfer_take = core_edge;
      transfer_copy = applied_at_edge;
      if (applied_changed > transfer_take && powered) begin
        fault("g", $sformatf("the applied copy changes at %0.3f ns, after the take at %0.3f ns", applied_changed,
                             transfer_take));
      end
    end

    if (!pending_now && pending_before && transfer_open) begin
      transfer_open = 1'b0;
      if (!load_edge || core_reset_n !== 1'b1) cancelled++;
    end

    // Working copy
    if (powered) begin
      if (core_reset_n === 1'b0) begin
        if (cfg !== CFG_DEFAULT) fault("h", $sformatf("the working copy is %s during a core reset", cfg_name(cfg)));
      end else if (load_edge) begin
        realtime gap;
        copy_loads++;
        gap = core_edge - changed_at_edge;
        if (gap < least_load_gap) least_load_gap = gap;
        if (gap < core_period) begin
          fault("g", $sformatf("the load at %0.3f ns follows a change of the applied copy by %0.3f ns, %s",
                               core_edge, gap, "under one core period"));
        end
        if ($isunknown(transfer_copy)) begin
          fault("h", $sformatf("the load at %0.3f ns gives %s, but no apply had written the applied copy by its take",
                               core_edge, cfg_name(cfg)));
        end else if (cfg !== transfer_copy) begin
          fault("h", $sformatf("the load at %0.3f ns gives %s, and the applied copy at its take (%0.3f ns) was %s",
                               core_edge, cfg_name(cfg), transfer_take, cfg_name(transfer_copy)));
        end
      end else if (cfg !== cfg_seen && core_reset_n === 1'b1 && !$isunknown(cfg_seen)) begin
        fault("h", $sformatf("the working copy changes from %s to %s without a load", cfg_name(cfg_seen),
                             cfg_name(cfg)));
      end
    end
    seen_before    = seen_now;
    pending_before = pending_now;
    cfg_seen       = cfg;
  end

  // ==========================================================================
  // (i) Each accepted apply loaded
  // ==========================================================================
  // An apply accepted at a ring edge is owed until a load gives its copy. A
  // later apply may replace it unloaded only after its transfer was cancelled:
  // by a core reset from the accept on, after which the reload owes the latest
  // copy, or by a ring reset that takes effect at the accept edge, which
  // leaves the copy to the next core reset. A reset of both domains clears
  // applied_valid and the debt with it. Sampled between core edges like (h).
  bit      owed            = 1'b0;
  cfg_t    owed_copy;
  realtime owed_at;
  bit      owed_cancelled;
  bit      owed_parked;
  cfg_t    latest_copy;
  bit      reload_due      = 1'b0;
  logic    ready_seen      = 1'bx;
  longint  accepted        = 0;
  longint  accepted_loaded = 0;
  longint  replaced        = 0;
  longint  parked          = 0;
  longint  cleared         = 0;
  longint  reloads         = 0;
  longint  never_loaded    = 0;
  realtime longest_owed    = 0.0;

  task automatic owed_lost(string text);
    never_loaded++;
    fault("i", $sformatf("the apply accepted at %0.3f ns (%s) was never loaded: %s", owed_at, cfg_name(owed_copy),
                         text));
    owed = 1'b0;
  endtask

  // Accepts, as the ring node counts them
  always @(posedge ring_clk) begin
    if (powered && ring_reset_n === 1'b1 && apply_write === 1'b1 && apply_pending === 1'b0) begin
      if (owed && owed_cancelled) begin
        replaced++;
      end else if (owed) begin
        owed_lost($sformatf("the apply at %0.3f ns replaced it with no reset in between", $realtime));
      end
      accepted++;
      owed           = 1'b1;
      owed_copy      = master;
      owed_at        = $realtime;
      owed_cancelled = core_reset_n !== 1'b1;
      owed_parked    = 1'b0;
      latest_copy    = master;
    end
  end

  // Cancels
  // A copy cancelled by a ring reset while a core reset is still to reload is
  // not parked, because that reload takes the applied copy.
  always @(negedge ring_reset_n) begin
    if (owed && owed_at == $realtime && !owed_cancelled) begin
      owed_cancelled = 1'b1;
      owed_parked    = !reload_due;
      if (owed_parked) parked++;
    end
  end

  always @(negedge core_reset_n) begin
    if (powered) begin
      reload_due = 1'b1;
      if (owed) begin
        owed_cancelled = 1'b1;
        owed_parked    = 1'b0;
      end
    end
  end

  // The first ring edge after a joint reset clears applied_valid even when it
  // takes an apply. That apply is still transferred unless the core is held
  // in reset, so it stays owed until the clear ends.
  always @(negedge dut.applied_valid) begin
    if (owed && owed_at != $realtime) begin
      if (powered) cleared++;
      owed = 1'b0;
    end
  end

  // Loads and the end of each clear
  always @(negedge core_clk) begin
    if (powered && load_edge && core_reset_n === 1'b1) begin
      if (reload_due) reloads++;
      if (owed) begin
        if (cfg === owed_copy) begin
          accepted_loaded++;
          if (core_edge - owed_at > longest_owed) longest_owed = core_edge - owed_at;
          owed = 1'b0;
        end else begin
          fault("i", $sformatf("the load at %0.3f ns gives %s, and the apply accepted at %0.3f ns (%s) is owed",
                               core_edge, cfg_name(cfg), owed_at, cfg_name(owed_copy)));
        end
      end else if (!reload_due) begin
        fault("i", $sformatf("the load at %0.3f ns gives %s, with no apply owed and no core reset since the last load",
                             core_edge, cfg_name(cfg)));
      end else if (dut.applied_valid !== 1'b1) begin
        fault("i", $sformatf("the reload at %0.3f ns gives %s, but the applied copy is not valid", core_edge,
                             cfg_name(cfg)));
      end else if (cfg !== latest_copy) begin
        fault("i", $sformatf("the reload at %0.3f ns gives %s, and the latest accepted apply was %s", core_edge,
                             cfg_name(cfg), cfg_name(latest_copy)));
      end
      reload_due = 1'b0;
    end

    // An apply accepted after the release is loaded by its own transfer, which
    // may come after the core is ready.
    if (powered && core_reset_n === 1'b1 && core_ready === 1'b1 && ready_seen === 1'b0 && reload_due) begin
      if (dut.applied_valid !== 1'b1 && owed && owed_cancelled) begin
        cleared++;
        owed = 1'b0;
      end else if (dut.applied_valid === 1'b1 && (!owed || owed_cancelled)) begin
        fault("i", $sformatf("the core is ready at %0.3f ns without reloading the latest accepted apply (%s)",
                             core_edge, cfg_name(latest_copy)));
      end
      reload_due = 1'b0;
    end
    ready_seen = core_ready;
  end

  // A parked copy waits for the next core reset. Anything else owed must
  // have been loaded a drain time after its accept.
  task automatic check_drained();
    if (owed && !owed_parked && $realtime - owed_at > DRAIN * ring_period) begin
      owed_lost($sformatf("still owed %0.1f ring cycles later", ($realtime - owed_at) / ring_period));
    end
  endtask

  // ==========================================================================
  // Trials
  // ==========================================================================
  // A status trial waits for a status request to rise and asserts its reset a
  // stepped time later. The steps cover a round of six ring cycles and one
  // ring cycle more. An apply trial places its resets around the rise of an
  // apply request and the load that follows.
  int trials_run [KINDS];
  int trial_faults [KINDS][string];
  int apply_trials_run [KINDS];
  int apply_trial_faults [KINDS][string];
  int starts_missed = 0;

  task automatic wait_request();
    fork
      begin
        fork
          @(posedge dut.status_request);
          #(12 * ring_period);
        join_any
        disable fork;
      end
    join
  endtask

  task automatic wait_apply_ahead();
    bit found;
    found = 1'b0;
    fork
      begin
        fork
          begin
            do @(apply_ahead); while (apply_pending !== 1'b0);
            found = 1'b1;
          end
          #(START_WAIT * ring_period);
        join_any
        disable fork;
      end
    join
    if (!found) starts_missed++;
  endtask

  // A reset input takes up to two edges of its clock to reach the unit
  task automatic wait_release();
    #(3 * ring_ps * 1ps);
    fork
      begin
        fork
          wait (core_reset_n === 1'b1 && ring_reset_n === 1'b1);
          #(20 * ring_period);
        join_any
        disable fork;
      end
    join
    #(TRIAL_WAIT * ring_period);
  endtask

  task automatic pulse_core(longint start, int cycles);
    #(start * 1ps + 0.5ps);
    core_rst_in = 1'b0;
    #(cycles * core_ps * 1ps);
    core_rst_in = 1'b1;
  endtask

  task automatic pulse_ring(longint start, int cycles);
    #(start * 1ps + 0.5ps);
    ring_rst_in = 1'b0;
    #(cycles * ring_ps * 1ps);
    ring_rst_in = 1'b1;
  endtask

  task automatic close_trial(int trial_kind, int number);
    if (!phase_taken) fault("run", $sformatf("the reset of trial %0d never took effect", number));
    check_drained();
    if (overlap_seen) overlaps++;
    if (apply_trial) begin
      if (trial_checks.size() > 0) apply_phase_faulted[trial_kind][apply_phase_first]++;
      foreach (trial_checks[check]) begin
        if (!apply_trial_faults[trial_kind].exists(check)) apply_trial_faults[trial_kind][check] = 0;
        apply_trial_faults[trial_kind][check]++;
      end
      apply_trials_run[trial_kind]++;
    end else begin
      if (trial_checks.size() > 0) phase_faulted[trial_kind][phase_first]++;
      foreach (trial_checks[check]) begin
        if (!trial_faults[trial_kind].exists(check)) trial_faults[trial_kind][check] = 0;
        trial_faults[trial_kind][check]++;
      end
      trials_run[trial_kind]++;
    end
  endtask

  task automatic open_trial(int trial_kind, bit apply);
    kind              = trial_kind;
    apply_trial       = apply;
    phase_taken       = 1'b0;
    phase_first       = PHASES;
    apply_phase_first = APPLY_PHASES;
    overlap_seen      = 1'b0;
    trial_checks.delete();
  endtask

  task automatic trial(int trial_kind, int number);
    longint offset;
    longint skew;
    offset = 7 * ring_ps * number / trials;
    skew   = 4 * ring_ps * ((number * 37) % trials) / trials - 2 * ring_ps;

    open_trial(trial_kind, 1'b0);
    wait_request();
    case (trial_kind)
      0: pulse_core(offset, CORE_LENGTHS[number % 5]);
      1: pulse_ring(offset, RING_LENGTHS[number % 5]);
      default: begin
        fork
          pulse_ring(offset + 2 * ring_ps, RING_LENGTHS[number % 5]);
          pulse_core(offset + 2 * ring_ps + skew, CORE_LENGTHS[(number / 5) % 5]);
        join
      end
    endcase
    wait_release();
    close_trial(trial_kind, number);
  endtask

  // An apply trial starts three ring edges before the strobe of an apply that
  // finds no transfer pending, so the request rises at the fourth edge. The
  // reset inputs are placed from there, a ring reset a ring cycle after the
  // start and a core reset three, so that either can take effect before the
  // request rises. The mode cycles with the trial number, and the frame
  // length, scan length, reset offset and reset length step with it within a
  // mode. Odd steps cover the first five ring cycles only, where the phases
  // are short, and every third step strobes an apply in every ring cycle
  // after the start.
  task automatic apply_trial_run(int trial_kind, int number);
    int     step;
    int     steps;
    longint span;
    longint offset;
    longint skew;
    step  = number / MODES;
    steps = (trials + MODES - 1) / MODES;

    trials_mode    = number % MODES;
    frame_length   = 1 + (step * 17) % 56;
    scan_length    = 1 + step % 7;
    frame_gap      = 1 + step % 9;
    frames_running = trials_mode == 2;
    clear_busy     = trials_mode == 3;
    span   = step % 2 == 1 ? 5 * ring_ps
             : 8 * ring_ps + (trials_mode == 0 ? 0 : (frame_length + scan_length + 4) * core_ps);
    offset = span * ((step * 37) % steps) / steps;
    skew   = 4 * ring_ps * ((step * 53) % steps) / steps - 2 * ring_ps;

    open_trial(trial_kind, 1'b1);
    wait_apply_ahead();
    frame_on_rise = trials_mode == 1 || trials_mode == 3;
    dense         = step % 3 == 2;
    case (trial_kind)
      0: pulse_core(3 * ring_ps + offset, APPLY_CORE_LENGTHS[step % 6]);
      1: pulse_ring(ring_ps + offset, RING_LENGTHS[step % 5]);
      default: begin
        fork
          pulse_ring(ring_ps + offset, RING_LENGTHS[step % 5]);
          pulse_core(3 * ring_ps + offset + skew, APPLY_CORE_LENGTHS[(step / 5) % 6]);
        join
      end
    endcase
    wait_release();
    frames_running = 1'b0;
    clear_busy     = 1'b0;
    frame_on_rise  = 1'b0;
    dense          = 1'b0;
    close_trial(trial_kind, number);
  endtask

  // ==========================================================================
  // Power-up
  // ==========================================================================
  // The run starts with a raised request over a holding register that was
  // never captured (X), with the acknowledge low on both sides, which is one
  // power-up state. With +keep_start the registers keep the simulator's own
  // start, X or drawn at random.
  initial begin
    #0;
    if (!keep_start) begin
      force dut.status_request = 1'b1;
      force dut.u_sync_status_request.sync_first = 1'b0;
      force dut.u_sync_status_request.sync_second = 1'b0;
      force dut.status_ack = 1'b0;
      force dut.u_sync_status_ack.sync_first = 1'b0;
      force dut.u_sync_status_ack.sync_second = 1'b0;
      #1;
      release dut.status_request;
      release dut.u_sync_status_request.sync_first;
      release dut.u_sync_status_request.sync_second;
      release dut.status_ack;
      release dut.u_sync_status_ack.sync_first;
      release dut.u_sync_status_ack.sync_second;
    end
  end

  // ==========================================================================
  // Run and verdict
  // ==========================================================================
  // Every apply phase must be hit by a core reset, and every phase but the
  // take due and the acknowledge fall due by a ring reset and by a joint one.
  // These two last one core cycle. The take due ends within three core
  // cycles of the request's rise, so no ring edge finds it, and a ring edge
  // finds the acknowledge fall due only after a late load.
  initial begin
    string counts;
    string missed;
    int    errors;
    longint untaken;

    #0;
    #(8 * ring_ps * 1ps + 0.5ps);
    core_rst_in = 1'b1;
    ring_rst_in = 1'b1;
    wait_release();

    for (int trial_kind = 0; trial_kind < KINDS; trial_kind++) begin
      for (int number = 0; number < trials; number++) begin
        trial(trial_kind, number);
      end
    end
    for (int trial_kind = 0; trial_kind < KINDS; trial_kind++) begin
      for (int number = 0; number < trials; number++) begin
        apply_trial_run(trial_kind, number);
      end
    end
    kind = -1;

    // Status phases hit
    counts = "";
    foreach (PHASE_NAME[phase]) counts = {counts, PHASE_NAME[phase], ", "};
    $display("check_handshakes: status phases in order: %sother", counts);
    missed = "";
    for (int trial_kind = 0; trial_kind < KINDS; trial_kind++) begin
      bit [3:0] pairs;
      counts = "";
      pairs  = '0;
      for (int phase = 0; phase <= PHASES; phase++) begin
        counts = {counts, $sformatf(" %0d", phase_hits[trial_kind][phase])};
        if (phase < PHASES && phase_hits[trial_kind][phase] > 0) begin
          pairs[{PHASE_STATE[phase][3], PHASE_STATE[phase][1]}] = 1'b1;
        end
      end
      $display("check_handshakes: %s resets by status phase:%s", KIND_NAME[trial_kind], counts);
      counts = "";
      for (int phase = 0; phase <= PHASES; phase++) begin
        counts = {counts, $sformatf(" %0d", phase_faulted[trial_kind][phase])};
      end
      $display("check_handshakes: %s resets followed by a fault, by status phase:%s", KIND_NAME[trial_kind], counts);
      if (trial_faults[trial_kind].size() > 0) begin
        int row [string];
        row    = trial_faults[trial_kind];
        counts = "";
        foreach (row[check]) counts = {counts, $sformatf(" %s:%0d", check, row[check])};
        $display("check_handshakes: %s resets in status trials followed by a fault, by check:%s",
                 KIND_NAME[trial_kind], counts);
      end
      for (int pair = 0; pair < 4; pair++) begin
        if (!pairs[pair]) missed = {missed, $sformatf(" %s:%b", KIND_NAME[trial_kind], 2'(pair))};
      end
    end
    for (int phase = 0; phase < PHASES; phase++) begin
      if (phase_hits[0][phase] == 0) missed = {missed, $sformatf(" core:%s", PHASE_NAME[phase])};
    end

    // Apply phases hit
    counts = "";
    foreach (APPLY_PHASE_NAME[phase]) counts = {counts, APPLY_PHASE_NAME[phase], "; "};
    $display("check_handshakes: apply phases in order: %sother", counts);
    for (int trial_kind = 0; trial_kind < KINDS; trial_kind++) begin
      counts = "";
      for (int phase = 0; phase <= APPLY_PHASES; phase++) begin
        counts = {counts, $sformatf(" %0d", apply_phase_hits[trial_kind][phase])};
        if (phase < APPLY_PHASES && apply_phase_hits[trial_kind][phase] == 0
            && (trial_kind == 0 || (phase != TAKE_DUE && phase != ACK_FALL_DUE))) begin
          missed = {missed, $sformatf(" %s:%s", KIND_NAME[trial_kind], APPLY_PHASE_NAME[phase])};
        end
      end
      $display("check_handshakes: %s resets by apply phase:%s", KIND_NAME[trial_kind], counts);
      counts = "";
      for (int phase = 0; phase <= APPLY_PHASES; phase++) begin
        counts = {counts, $sformatf(" %0d", apply_phase_faulted[trial_kind][phase])};
      end
      $display("check_handshakes: %s resets followed by a fault, by apply phase:%s", KIND_NAME[trial_kind], counts);
      if (apply_trial_faults[trial_kind].size() > 0) begin
        int row [string];
        row    = apply_trial_faults[trial_kind];
        counts = "";
        foreach (row[check]) counts = {counts, $sformatf(" %s:%0d", check, row[check])};
        $display("check_handshakes: %s resets in apply trials followed by a fault, by check:%s",
                 KIND_NAME[trial_kind], counts);
      end
    end
    if (missed != "") fault("phases", {"no reset hit the phases", missed});
    if (trials_run[0] != trials || trials_run[1] != trials || trials_run[2] != trials || loads == 0
        || apply_trials_run[0] != trials || apply_trials_run[1] != trials || apply_trials_run[2] != trials
        || copy_loads == 0 || first_taken == 0) begin
      fault("run", "the trials did not all run");
    end

    untaken = 0;
    foreach (rise_takes[rise]) if (rise_takes[rise] == 0) untaken++;
    $display("check_handshakes: %0d reset windows, %0d followed, %0d loads, %0d mirror changes, %0d captures, %0d handshake steps checked",
             windows, follows, loads, changes, captures, steps);
    $display("check_handshakes: least gap from a holding register change to a load %0.3f ns, longest follow %0.2f ring cycles",
             least_gap, longest_follow / ring_period);
    $display("check_handshakes: %0d applies offered, %0d taken, %0d in the first ring cycle after a ring reset (%0d taken), %0d master writes, %0d frames",
             applies_offered, applies_taken, first_offered, first_taken, master_writes, frames);
    $display("check_handshakes: %0d apply requests raised, %0d takes (%0d in a core reset, %0d in the first core cycle after one), %0d requests never taken, %0d trials without a start",
             rise_time.size(), takes, takes_in_reset, first_takes, untaken, starts_missed);
    $display("check_handshakes: %0d transfers, %0d working copy loads, %0d cancelled by a core reset, least gap from an applied copy change to a load %0.3f ns",
             transfers, copy_loads, cancelled, least_load_gap);
    $display("check_handshakes: %0d applies accepted, %0d loaded, %0d replaced after a cancelled transfer, %0d parked by a ring reset, %0d cleared by a reset of both domains, %0d never loaded, %0d reloads after a core reset, longest wait from an accept to its load %0.2f ring cycles",
             accepted, accepted_loaded, replaced, parked, cleared, never_loaded, reloads, longest_owed / ring_period);

    errors = 0;
    foreach (faults[check]) errors += faults[check];
    if (errors == 0) begin
      $display("check_handshakes: PASS core %0.3f ns, ring %0.3f ns, %s start: %0d core, %0d ring and %0d joint resets in status trials, %0d, %0d and %0d in apply trials (%0d overlapping), %0d mirror loads, %0d working copy loads, least gaps %0.3f and %0.3f ns, longest follow %0.1f ring cycles, %0d of %0d accepted applies loaded (%0d replaced after a cancel, %0d parked, %0d cleared), %0d reloads, longest wait for a load %0.1f ring cycles",
               core_period, ring_period, keep_start ? "simulator's" : "raised request", trials_run[0], trials_run[1],
               trials_run[2], apply_trials_run[0], apply_trials_run[1], apply_trials_run[2], overlaps, loads,
               copy_loads, least_gap, least_load_gap, longest_follow / ring_period, accepted_loaded, accepted, replaced,
               parked, cleared, reloads, longest_owed / ring_period);
    end else begin
      counts = "";
      foreach (faults[check]) counts = {counts, $sformatf(" %s:%0d", check, faults[check])};
      $display("check_handshakes: FAIL by check%s, %0d faults in all", counts, errors);
      $error("check_handshakes: %0d faults", errors);
    end
    $finish;
  end

endmodule
