// ============================================================================
// serow_pkg.sv
// Shared sizes, field positions and status type
// ============================================================================

package serow_pkg;

  // Sizes
  localparam int MACROPIXELS = 4;
  localparam int PERIODS     = 3;
  localparam int BANKS       = MACROPIXELS * PERIODS;
  localparam int TAPS        = 8;
  localparam int PEAKS       = 4;
  localparam int HYPOTHESES  = 8;
  localparam int RETURNS     = 2;

  // Least bin count of a period. The widths that follow the largest one, the
  // parameter BINS of each module, are derived in the module.
  localparam int MIN_BINS = 512;

  // Scan start, in core cycles after the frame-end transfer
  localparam int SCAN_START_DELAY = 32;

  // Widths
  localparam int COUNT_W  = 16;
  localparam int COEF_W   = 8;
  localparam int FIR_W    = 27;
  localparam int THRESH_W = 26;
  localparam int FRAME_W  = 16;

  // Event kinds, ev_data[31:30]
  localparam logic [1:0] KIND_PHOTON      = 2'd0;
  localparam logic [1:0] KIND_FRAME_START = 2'd1;
  localparam logic [1:0] KIND_FRAME_END   = 2'd2;
  localparam logic [1:0] KIND_RESERVED    = 2'd3;

  // Event fields
  localparam int EV_KIND_LSB  = 30;
  localparam int EV_MP_LSB    = 28;
  localparam int EV_PER_LSB   = 26;
  localparam int EV_FRAME_LSB = 0;

  // Result fields
  localparam int RES_FRAME_LSB = 48;
  localparam int RES_MP_LSB    = 46;
  localparam int RES_INDEX_BIT = 45;
  localparam int RES_EMPTY_BIT = 44;
  localparam int RES_CONF_LSB  = 42;
  localparam int RES_SAT_BIT   = 41;
  localparam int RES_RANGE_LSB = 26;
  localparam int RES_AMP_LSB   = 0;

  // Ring commands, byte 0 [3:0]
  localparam logic [3:0] CMD_WRITE      = 4'h1;
  localparam logic [3:0] CMD_READ       = 4'h2;
  localparam logic [3:0] CMD_WRITE_DONE = 4'h9;
  localparam logic [3:0] CMD_READ_DONE  = 4'hA;

  // Register addresses
  localparam logic [7:0] ADDR_COEF_LO  = 8'h00;
  localparam logic [7:0] ADDR_COEF_HI  = 8'h01;
  localparam logic [7:0] ADDR_DELAY    = 8'h02;
  localparam logic [7:0] ADDR_NBINS0   = 8'h04;
  localparam logic [7:0] ADDR_NBINS1   = 8'h05;
  localparam logic [7:0] ADDR_NBINS2   = 8'h06;
  localparam logic [7:0] ADDR_THRESH0  = 8'h08;
  localparam logic [7:0] ADDR_THRESH1  = 8'h09;
  localparam logic [7:0] ADDR_THRESH2  = 8'h0A;
  localparam logic [7:0] ADDR_TOL      = 8'h0C;
  localparam logic [7:0] ADDR_HYP      = 8'h0D;
  localparam logic [7:0] ADDR_MINSCORE = 8'h0E;
  localparam logic [7:0] ADDR_CONTROL  = 8'h10;
  localparam logic [7:0] ADDR_FRAMES   = 8'h11;
  localparam logic [7:0] ADDR_DROPS_A  = 8'h12;
  localparam logic [7:0] ADDR_DROPS_B  = 8'h13;
  localparam logic [7:0] ADDR_BIST     = 8'h14;
  localparam logic [7:0] ADDR_STATE    = 8'h15;

  // Status counted in the core and mirrored to the ring
  typedef struct packed {
    logic [15:0]      frames;
    logic [7:0]       drop_outside;
    logic [7:0]       drop_period;
    logic [7:0]       drop_bin;
    logic [7:0]       drop_kind;
    logic [7:0]       drop_start;
    logic [7:0]       drop_end;
    logic [BANKS-1:0] bist_fail;
    logic             bist_done;
    logic             bist_busy;
  } status_t;

endpackage
