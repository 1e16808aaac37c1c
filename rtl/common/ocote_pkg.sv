// Shared constants and types of the ocote-trig design

`default_nettype none

package ocote_pkg;

  // A user of the package needs only some of its constants
  /* verilator lint_off UNUSEDPARAM */

  // 8b/10b control characters
  localparam logic [7:0] K28_5 = 8'hBC;  // comma, idle
  localparam logic [7:0] K28_1 = 8'h3C;  // lane time mark, T0 mark
  localparam logic [7:0] K28_3 = 8'h7C;  // time-sync
  localparam logic [7:0] K27_7 = 8'hFB;  // record start
  localparam logic [7:0] K29_7 = 8'hFD;  // record end

  // Time and identifiers
  localparam int TIME_BITS     = 18;
  localparam int NS_PER_CYCLE  = 8;
  localparam int WINDOW_NS     = 200;
  localparam int TUBE_ID_BITS  = 14;
  localparam int SEQUENCE_BITS = 16;
  localparam int TAG_BITS      = 7;
  localparam int N_TAGS        = 128;
  localparam int SLOT_BITS     = 5;
  localparam int N_SLOTS       = 32;
  localparam int MAX_LIVE      = 64;

  // Hit lanes
  localparam int N_LANES              = 16;
  localparam int LANE_SLOT_SYMBOLS    = 4;
  localparam int LANE_ENTRY_BITS      = 34;
  localparam int LANE_FIFO_DEPTH_LOG2 = 9;
  localparam int TRAIN_COMMAS         = 64;
  localparam int ERROR_WINDOW_SLOTS   = 256;
  localparam int ERROR_LIMIT          = 8;
  localparam logic [1:0] KIND_HIT       = 2'd0;
  localparam logic [1:0] KIND_TIME_MARK = 2'd1;

  // Hit word fields
  localparam int HIT_SECTOR_MSB = 31;
  localparam int HIT_SECTOR_LSB = 29;
  localparam int HIT_LAYER_MSB  = 28;
  localparam int HIT_LAYER_LSB  = 24;
  localparam int HIT_TUBE_MSB   = 23;
  localparam int HIT_TUBE_LSB   = 18;
  localparam int HIT_TIME_MSB   = 17;

  // Window bus
  localparam int XY_BITS     = 24;
  localparam int STEREO_BITS = 2;
  localparam logic [1:0] STEREO_AXIAL = 2'd0;
  localparam logic [1:0] STEREO_PLUS  = 2'd1;
  localparam logic [1:0] STEREO_MINUS = 2'd2;
  localparam int CLOSE_FLAG_BITS = 4;
  localparam int CLOSE_COLLECT_LIMIT = 0;

  // T0 event over X3, {flags, tag, sequence, t0}
  localparam int T0EVT_FLAG_BITS = 4;
  localparam int T0EVT_BITS      = T0EVT_FLAG_BITS + TAG_BITS + SEQUENCE_BITS + TIME_BITS;
  localparam int T0EVT_OVERFLOW  = 0;
  localparam int T0EVT_RESYNC    = 1;
  localparam int T0EVT_T0_LOST   = 2;
  localparam int T0EVT_ENG_RESET = 3;

  typedef struct packed {
    logic [T0EVT_FLAG_BITS-1:0] flags;
    logic [TAG_BITS-1:0]        tag;
    logic [SEQUENCE_BITS-1:0]   sequence_number;
    logic [TIME_BITS-1:0]       t0;
  } t0_event_t;

  // Record bus header status bits
  localparam int STATUS_ABORTED       = 0;
  localparam int STATUS_PAGE_FULL     = 1;
  localparam int STATUS_TRACK_LIMIT   = 2;
  localparam int STATUS_SHARED        = 3;
  localparam int STATUS_COLLECT_LIMIT = 4;

  // Record flags
  localparam int FLAG_TIMEOUT       = 0;
  localparam int FLAG_OVERFLOW      = 1;
  localparam int FLAG_COLLECT_LIMIT = 2;
  localparam int FLAG_PAGE_FULL     = 3;
  localparam int FLAG_CLOCK_LOSS    = 4;
  localparam int FLAG_RESYNC        = 5;
  localparam int FLAG_TRACK_LIMIT   = 6;
  localparam int FLAG_ENG_RESET     = 7;
  localparam int FLAG_T0_LOST       = 8;
  localparam int FLAG_SHARED        = 9;
  localparam int FLAG_STORE_FULL    = 10;

  // Track entry flags
  localparam int TRACK_FIT_FAIL  = 0;
  localparam int TRACK_PHIZ_FAIL = 1;
  localparam int TRACK_PASS      = 2;

  // Record sizes in words
  localparam int MAX_TRACKS    = 16;
  localparam int TRACK_WORDS_A = 4;
  localparam int TRACK_WORDS_B = 3;

  // Circle result fields beyond a and b that the phi-z fitter takes
  localparam int CIRCLE_EXTRA_W = 48;

  // CRC-16/CCITT-FALSE
  localparam logic [15:0] CRC16_POLY = 16'h1021;
  localparam logic [15:0] CRC16_INIT = 16'hFFFF;

  // Register block bases
  localparam logic [23:0] BASE_SYSTEM   = 24'h000000;
  localparam logic [23:0] BASE_TIMING   = 24'h010000;
  localparam logic [23:0] BASE_LANES    = 24'h020000;
  localparam logic [23:0] BASE_BUILDER  = 24'h030000;
  localparam logic [23:0] BASE_GEOMETRY = 24'h040000;
  localparam logic [23:0] BASE_GEO_BASE = 24'h050000;
  localparam logic [23:0] BASE_ENGINES  = 24'h080000;
  localparam logic [23:0] BASE_DRIFT    = 24'h0F0000;
  localparam logic [23:0] BASE_MERGER   = 24'h100000;
  localparam logic [23:0] BASE_FRAMER   = 24'h110000;
  localparam logic [23:0] BASE_SPY      = 24'h120000;
  localparam logic [23:0] BASE_MAC      = 24'h130000;
  localparam int LANE_BLOCK_BYTES   = 'h100;
  localparam int ENGINE_BLOCK_BYTES = 'h1000;

  /* verilator lint_on UNUSEDPARAM */

endpackage

`default_nettype wire
