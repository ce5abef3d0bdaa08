// ============================================================================
// hmc_pkg.sv : shared constants of the correction engine
// ============================================================================

package hmc_pkg;

  // Packet tags
  localparam logic [1:0] TAG_SHOT  = 2'd0;
  localparam logic [1:0] TAG_WRITE = 2'd1;
  localparam logic [1:0] TAG_READ  = 2'd2;
  localparam logic [1:0] TAG_RSVD  = 2'd3;

  // Response tags
  localparam logic [1:0] RESP_CORR = 2'd0;
  localparam logic [1:0] RESP_MISS = 2'd1;
  localparam logic [1:0] RESP_READ = 2'd2;
  localparam logic [1:0] RESP_RSVD = 2'd3;

  // Address spaces, bits 15:12
  localparam logic [3:0] SPACE_REG    = 4'h0;
  localparam logic [3:0] SPACE_ACC    = 4'h1;
  localparam logic [3:0] SPACE_HEIGHT = 4'h2;

  // Register addresses, bits 7:0 of the register space
  localparam logic [7:0] REG_STATUS       = 8'h00;
  localparam logic [7:0] REG_CAL_CAP      = 8'h01;
  localparam logic [7:0] REG_CAL_OPT      = 8'h02;
  localparam logic [7:0] REG_FIT_SHIFT    = 8'h03;
  localparam logic [7:0] REG_FIT_CTRL     = 8'h04;
  localparam logic [7:0] REG_REFRESH_CTRL = 8'h05;
  localparam logic [7:0] REG_SWEEP_START  = 8'h06;
  localparam logic [7:0] REG_CLEAR        = 8'h07;
  localparam logic [7:0] REG_K_FOCUS      = 8'h10;
  localparam logic [7:0] REG_K_MAGX       = 8'h11;
  localparam logic [7:0] REG_K_MAGY       = 8'h12;
  localparam logic [7:0] REG_K_ROT        = 8'h13;
  localparam logic [7:0] REG_OFFSET_FOCUS = 8'h14;

  // Status word fields
  localparam int STATUS_WINDOW_MISS = 0;
  localparam int STATUS_RSVD_TAG    = 1;
  localparam int STATUS_RSVD_SAMPLE = 2;
  localparam int STATUS_COUNT_SAT   = 3;
  localparam int STATUS_CLEARING    = 4;
  localparam int STATUS_FIT_RUNNING = 5;
  localparam int STATUS_REFRESHING  = 6;
  localparam logic [3:0] VERSION    = 4'd1;

  // Fitter shift ranges
  localparam logic [3:0] K_DATA_MIN = 4'd8;
  localparam logic [3:0] K_DATA_MAX = 4'd11;
  localparam logic [3:0] K_BEND_MIN = 4'd6;
  localparam logic [3:0] K_BEND_MAX = 4'd11;

  // Pipeline cycles, counted from the transfer
  localparam int CYCLE_DECODE     = 2;
  localparam int CYCLE_MEMORY     = 3;
  localparam int CYCLE_GAIN       = 17;
  localparam int LATENCY          = 28;

endpackage
