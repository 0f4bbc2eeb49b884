// Shared constants of the Kamnik PCS.
package pcs_pkg;

  // SOLVER
  localparam int SOLVER_SLICES = 16;

  // SYMBOLS AND WORDS
  localparam int SYM_W = 10;
  localparam int WORD_SYMS = 6;
  localparam int WORD_W = SYM_W * WORD_SYMS;
  localparam int FWORD_W = WORD_W + 4;

  localparam int FLAG_SHORT = 60;
  localparam int FLAG_MARKER = 61;
  localparam int FLAG_LAST = 62;
  localparam int FLAG_FIRST = 63;

  // CODES
  localparam int N_544 = 544;
  localparam int N_528 = 528;
  localparam int K_MSG = 514;
  localparam int T_544 = 15;
  localparam int T_528 = 7;
  localparam int WORDS_544 = 91;
  localparam int WORDS_528 = 88;
  localparam int SLICE_WORDS = 22;
  localparam logic [9:0] GF_POLY = 10'h009;   // x^10 + x^3 + 1, top bit implied

  // CLIENT BLOCKS
  localparam logic [1:0] SYNC_DATA = 2'b01;
  localparam logic [1:0] SYNC_CTRL = 2'b10;
  localparam logic [65:0] IDLE_BLOCK = {56'h0, 8'h1E, SYNC_CTRL};
  localparam logic [65:0] ERROR_BLOCK = {{8{7'h1E}}, 8'h1E, SYNC_CTRL};

  // MARKER
  localparam logic [9:0] MARKER_PREFIX [4] = '{10'h2A7, 10'h1D3, 10'h35C, 10'h0E9};
  localparam logic [9:0] MARKER_LANE_A [4] = '{10'h113, 10'h0C6, 10'h25B, 10'h3B0};
  localparam logic [9:0] MARKER_LANE_B [4] = '{10'h2EC, 10'h339, 10'h1A4, 10'h04F};

  // TIMERS
  localparam int GROUP_RESET_CYCLES = 64;
  localparam int TX_SETTLE_CYCLES = 256;
  localparam int LOS_FILTER_CYCLES = 16;

endpackage
