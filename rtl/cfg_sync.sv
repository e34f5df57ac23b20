// ============================================================================
// cfg_sync.sv
// Configuration and status crossing between ring and core
// ============================================================================

module cfg_sync
  import serow_pkg::*;
#(
  parameter type  cfg_t       = logic,
  parameter cfg_t CFG_DEFAULT = '0
) (
  input  logic    scan_en,

  // Ring domain
  input  logic    ring_clk,
  input  logic    ring_rst_n,
  input  cfg_t    master,
  input  logic    apply_write,
  input  logic    bist_write,
  output logic    apply_pending,
  output logic    bist_pending,
  output logic    applied_valid,
  output status_t mirror,
  output logic    mirror_core_ready,

  // Core domain
  input  logic    core_clk,
  input  logic    core_rst_n,
  input  logic    frame_open,
  input  logic    frame_end,
  input  logic    scan_busy,
  input  logic    mbist_busy,
  input  logic    clear_done,
  input  status_t status,
  output cfg_t    cfg,
  output logic    core_ready,
  output logic    cfg_hold,
  output logic    bist_start
);

  // Handshake lines, named after the side that drives them
  logic cfg_request;
  logic cfg_ack;
  logic reload_want;
  logic bist_request;
  logic bist_ack;
  logic status_request;
  logic status_ack;

  // ==========================================================================
  // Domain reset state
  // ==========================================================================
  // Each flag is low while its domain is in reset and rises on the first edge
  // after the release.
  logic ring_running;
  logic core_running;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_running <= 1'b0;
    end else begin
      ring_running <= 1'b1;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_running <= 1'b0;
    end else begin
      core_running <= 1'b1;
    end
  end

  // ==========================================================================
  // Synchronizers into the ring domain
  // ==========================================================================
  // The handshake synchronizers have no reset, so that after a reset of one
  // side they show the other side as it stands and no request is taken twice.
  logic core_running_ring;
  logic cfg_ack_ring;
  logic reload_want_ring;
  logic bist_ack_ring;
  logic status_request_ring;

  sync_2ff u_sync_core_running (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (core_running),
    .q     (core_running_ring)
  );

  sync_2ff u_sync_cfg_ack (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (cfg_ack),
    .q     (cfg_ack_ring)
  );

  sync_2ff u_sync_reload_want (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (reload_want),
    .q     (reload_want_ring)
  );

  sync_2ff u_sync_bist_ack (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (bist_ack),
    .q     (bist_ack_ring)
  );

  sync_2ff u_sync_status_request (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (status_request),
    .q     (status_request_ring)
  );

  // ==========================================================================
  // Apply, ring side
  // ==========================================================================
  // A transfer is pending from the apply until the core has loaded the copy
  // and dropped its acknowledge. A reload after a core reset is offered the
  // same way, without a new snapshot.
  logic apply_accept;
  logic reload_offer;

  assign apply_pending = cfg_request || cfg_ack_ring;
  assign apply_accept  = apply_write && !apply_pending;
  assign reload_offer  = reload_want_ring && applied_valid && !apply_pending;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      cfg_request <= 1'b0;
    end else if (cfg_request && cfg_ack_ring) begin
      cfg_request <= 1'b0;
    end else if (apply_accept || reload_offer) begin
      cfg_request <= 1'b1;
    end
  end

  // Applied copy, without reset
  cfg_t applied;
  logic applied_clk;

  clock_gate u_applied_gate (
    .clk         (ring_clk),
    .enable      (apply_accept),
    .test_enable (scan_en),
    .gated_clk   (applied_clk)
  );

  always_ff @(posedge applied_clk) begin
    applied <= master;
  end

  // Applied copy valid flag
  // Only a reset of both domains clears the flag, so it is cleared
  // synchronously and not by either reset alone.
  always_ff @(posedge ring_clk) begin
    if (!ring_running && !core_running_ring) begin
      applied_valid <= 1'b0;
    end else if (apply_accept) begin
      applied_valid <= 1'b1;
    end
  end

  // ==========================================================================
  // BIST request, ring side
  // ==========================================================================
  // A request written during the tail of the previous handshake waits for the
  // acknowledge to fall before it is raised.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      bist_pending <= 1'b0;
      bist_request <= 1'b0;
    end else if (bist_request && bist_ack_ring) begin
      bist_pending <= 1'b0;
      bist_request <= 1'b0;
    end else if (bist_pending && !bist_ack_ring) begin
      bist_request <= 1'b1;
    end else if (bist_write) begin
      bist_pending <= 1'b1;
    end
  end

  // ==========================================================================
  // Status mirror, ring side
  // ==========================================================================
  logic status_armed;
  logic mirror_load;
  logic mirror_clk;

  assign mirror_load = status_request_ring && !status_ack && status_armed;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      status_ack <= 1'b0;
    end else begin
      status_ack <= status_request_ring;
    end
  end

  // A request already raised when the ring leaves reset may come from a
  // holding register that was never captured (the request has no reset), so
  // it is acknowledged without a load. The mirror loads from the first request
  // that rises after the ring has seen it low.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      status_armed <= 1'b0;
    end else if (!status_request_ring) begin
      status_armed <= 1'b1;
    end
  end

  // The mirror and working copy gates are also open during reset, so that a
  // simulation that starts with the reset already low still loads the reset
  // values on a clock edge.
  clock_gate u_mirror_gate (
    .clk         (ring_clk),
    .enable      (mirror_load || !ring_rst_n),
    .test_enable (scan_en),
    .gated_clk   (mirror_clk)
  );

  status_t status_hold;
  logic    core_ready_hold;

  always_ff @(posedge mirror_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      mirror            <= '0;
      mirror_core_ready <= 1'b0;
    end else begin
      mirror            <= status_hold;
      mirror_core_ready <= core_ready_hold;
    end
  end

  // ==========================================================================
  // Synchronizers into the core domain
  // ==========================================================================
  logic cfg_request_core;
  logic applied_valid_core;
  logic bist_request_core;
  logic status_ack_core;

  sync_2ff u_sync_cfg_request (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (cfg_request),
    .q     (cfg_request_core)
  );

  sync_2ff u_sync_applied_valid (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (applied_valid),
    .q     (applied_valid_core)
  );

  sync_2ff u_sync_bist_request (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (bist_request),
    .q     (bist_request_core)
  );

  sync_2ff u_sync_status_ack (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (status_ack),
    .q     (status_ack_core)
  );

  // ==========================================================================
  // Apply, core side
  // ==========================================================================
  // The acknowledge rises as soon as the request is seen and stays high until
  // the copy is loaded, so the ring keeps the applied copy still even if the
  // ring is reset in between. The acknowledge has no reset. A core reset that
  // dropped it while the request was still high would take that request a
  // second time, and the ring would reopen the applied copy in between. A load
  // lost to a core reset is made up by the reload after the clear.
  logic request_seen;
  logic load_pending;
  logic reloaded;
  logic settle;
  logic fire;
  logic fire_load;
  logic fire_bist;

  assign request_seen = cfg_request_core && !cfg_ack;

  always_ff @(posedge core_clk) begin
    if (request_seen) begin
      cfg_ack <= 1'b1;
    end else if (!cfg_request_core && !load_pending) begin
      cfg_ack <= 1'b0;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      load_pending <= 1'b0;
    end else if (request_seen) begin
      load_pending <= 1'b1;
    end else if (fire_load) begin
      load_pending <= 1'b0;
    end
  end

  // ==========================================================================
  // Reload after reset and core ready
  // ==========================================================================
  // Once the clear is done the core either asks the ring for the applied copy
  // or, when no copy was ever applied, keeps the reset values.
  assign settle = clear_done && !core_ready && !reload_want && !load_pending;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reload_want <= 1'b0;
    end else if (request_seen) begin
      reload_want <= 1'b0;
    end else if (settle && applied_valid_core && !reloaded) begin
      reload_want <= 1'b1;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reloaded <= 1'b0;
    end else if (fire_load) begin
      reloaded <= 1'b1;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_ready <= 1'b0;
    end else if (settle && !(applied_valid_core && !reloaded)) begin
      core_ready <= 1'b1;
    end
  end

  // ==========================================================================
  // Hold, load and BIST start
  // ==========================================================================
  // The hold closes the event port first. A load or BIST start follows once the
  // hold has stood for a full cycle, no frame is open and the scan has ended.
  // The scan can still be clearing the tail of a bank whose bin count is below
  // its size when the last result of the frame is out. The hold rises only
  // between frames or after the frame end, when the port is closed anyway, so
  // it never stops a frame, and a pending load or BIST goes ahead of the next
  // frame. A frame start taken as the hold rises drops it again. A BIST due
  // after a load keeps the hold, so that no frame starts in between.
  logic bist_due;
  logic hold_wanted;
  logic hold_allowed;
  logic hold;
  logic hold_armed;
  logic bist_launch;
  logic frame_closing;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_closing <= 1'b0;
    end else if (frame_end) begin
      frame_closing <= 1'b1;
    end else if (!frame_open && !scan_busy) begin
      frame_closing <= 1'b0;
    end
  end

  assign bist_due     = bist_request_core && !bist_ack && core_ready;
  assign hold_wanted  = load_pending || bist_due;
  assign hold_allowed = (!frame_open && !scan_busy) || frame_closing;
  assign fire         = hold && hold_armed && !frame_open && !scan_busy && !mbist_busy;
  assign fire_load    = fire && load_pending;
  assign fire_bist    = fire && !load_pending && bist_due;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      hold       <= 1'b0;
      hold_armed <= 1'b0;
    end else begin
      hold       <= hold_allowed && (fire ? (fire_load && bist_due) : hold_wanted);
      hold_armed <= hold && hold_wanted && hold_allowed && !fire;
    end
  end

  // The port stays closed from the BIST start until the BIST shows busy.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bist_launch <= 1'b0;
      bist_start  <= 1'b0;
    end else begin
      bist_launch <= fire_bist || (bist_launch && !mbist_busy);
      bist_start  <= fire_bist;
    end
  end

  assign cfg_hold = hold || bist_launch;

  // BIST acknowledge
  // The acknowledge resets high, so a request still raised when the core was
  // reset is cancelled once the ring has seen it. A core reset that ends before
  // the ring samples it leaves the request to run once after the clear.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bist_ack <= 1'b1;
    end else if (fire_bist) begin
      bist_ack <= 1'b1;
    end else if (!bist_request_core) begin
      bist_ack <= 1'b0;
    end
  end

  // Working copy
  logic working_clk;

  clock_gate u_working_gate (
    .clk         (core_clk),
    .enable      (fire_load || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (working_clk)
  );

  always_ff @(posedge working_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg <= CFG_DEFAULT;
    end else begin
      cfg <= applied;
    end
  end

  // ==========================================================================
  // Status holding register, core side
  // ==========================================================================
  logic status_capture;
  logic status_clk;

  assign status_capture = !status_request && !status_ack_core;

  // The request has no reset. A core reset that withdrew a request which the
  // ring had already seen would reopen the holding register while the mirror
  // loads it, and would leave a second request circulating. A ring reset holds
  // the acknowledge low, which brings the loop back to one request.
  always_ff @(posedge core_clk) begin
    status_request <= !status_ack_core;
  end

  clock_gate u_status_gate (
    .clk         (core_clk),
    .enable      (status_capture),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    status_hold     <= status;
    core_ready_hold <= core_ready;
  end

  // ==========================================================================
  // Rules
  // ==========================================================================
  // The working copy changes only between frames, outside the scan and a BIST.
  always_ff @(posedge core_clk) begin
    if (core_running && fire_load) begin
      assert (!frame_open && !scan_busy && !mbist_busy);
    end
  end

endmodule
