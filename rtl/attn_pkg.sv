// Attention engine package

package attn_pkg;

  // Lanes per tile, 8 or 16
  parameter int LANES = 8;

  // Word period in cycles: one 128-bit word of sixteen INT8 values
  localparam int WORD_CYCLES = 16 / LANES;

  // Window geometry
  localparam int BANKS         = 4;
  localparam int SOURCES       = 5;
  localparam int BANK_TOKENS   = 128;
  localparam int WINDOW_TOKENS = 512;
  localparam int SINK_TOKENS   = 16;
  localparam int WORDS         = 8;
  localparam int WORD_BITS     = 128;

  // Pass geometry
  localparam int PHASE1_ROUNDS = 16;
  localparam int PHASE2_ROUNDS = 112;
  localparam int PASS_SLOTS    = PHASE1_ROUNDS * SOURCES + PHASE2_ROUNDS * BANKS;

  // Numeric widths
  localparam int SCORE_BITS = 16;
  localparam int ACC_BITS   = 41;
  localparam int XQ_BITS    = 21;

  // Register reset values
  localparam logic [31:0] SCALE_RESET = 32'h3B0293EE;
  localparam logic [31:0] BLOCK_ID    = 32'h4154544E;

endpackage
