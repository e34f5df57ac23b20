// ============================================================================
// serow_pkg.sv
// Shared sizes, field positions and configuration type
// ============================================================================

package serow_pkg;

  // Sizes
  localparam int MACROPIXELS = 4;
  localparam int PERIODS     = 3;
  localparam int BANKS       = MACROPIXELS * PERIODS;
  localparam int WORDS       = 256;
  localparam int BINS        = 1024;
  localparam int TAPS        = 8;
  localparam int PEAKS       = 4;
  localparam int HYPOTHESES  = 8;
  localparam int RETURNS     = 2;
  localparam int SLOT_CYCLES = 1024;

  // Scan start, in core cycles after the frame-end transfer
  localparam int SCAN_START_DELAY = 32;

  // Widths
  localparam int COUNT_W  = 16;
  localparam int BIN_W    = 10;
  localparam int NBINS_W  = 11;
  localparam int COEF_W   = 8;
  localparam int FIR_W    = 27;
  localparam int THRESH_W = 26;
  localparam int RANGE_W  = 13;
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
  localparam int EV_BIN_LSB   = 16;
  localparam int EV_FRAME_LSB = 0;

  // Result fields
  localparam int RES_FRAME_LSB = 48;
  localparam int RES_MP_LSB    = 46;
  localparam int RES_INDEX_BIT = 45;
  localparam int RES_EMPTY_BIT = 44;
  localparam int RES_CONF_LSB  = 42;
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

  // Configuration, as held in the master, applied and working copies
  typedef struct packed {
    logic [TAPS-1:0][COEF_W-1:0]      coef;
    logic [3:0]                       delay;
    logic [PERIODS-1:0][NBINS_W-1:0]  nbins;
    logic [PERIODS-1:0][THRESH_W-1:0] thresh;
    logic [7:0]                       tol;
    logic [2:0]                       hyp;
    logic [1:0]                       min_score;
  } cfg_t;

  // Reset values of every copy
  localparam cfg_t CFG_DEFAULT = '{
    coef:      {8'sd1, 8'sd3, 8'sd6, 8'sd8, 8'sd8, 8'sd6, 8'sd3, 8'sd1},
    delay:     4'd4,
    nbins:     {11'd900, 11'd1000, 11'd1024},
    thresh:    {26'd512, 26'd512, 26'd512},
    tol:       8'd2,
    hyp:       3'd7,
    min_score: 2'd1
  };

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
