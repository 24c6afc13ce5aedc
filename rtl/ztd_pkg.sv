// Constants shared by every unit of the zerotree decoder.
package ztd_pkg;

  // SIZING
  localparam int LANES = 5;
  localparam int LANES_MIN = 3;
  localparam int LANES_MAX = 5;

  // PACKET TYPES
  localparam logic [3:0] PKT_SEGMENT = 4'd1;
  localparam logic [3:0] PKT_CONFIG = 4'd2;
  localparam logic [3:0] PKT_SCENE_END = 4'd3;

  // FIRST WORD FIELDS
  localparam int TYPE_MSB = 31;
  localparam int TYPE_LSB = 28;
  localparam int TAG_MSB = 27;
  localparam int TAG_LSB = 12;

  // CONFIGURATION FIELDS
  localparam int CFG_LEVELS_MSB = 27;
  localparam int CFG_LEVELS_LSB = 25;
  localparam int CFG_PLANES_MSB = 24;
  localparam int CFG_PLANES_LSB = 21;
  localparam int CFG_ENABLES_MSB = 20;
  localparam int CFG_ENABLES_LSB = 16;
  localparam int CFG_TRUNC_MSB = 15;
  localparam int CFG_TRUNC_LSB = 12;

  // RESET CONFIGURATION
  localparam logic [2:0] RESET_LEVELS = 3'd5;
  localparam logic [3:0] RESET_PLANES = 4'd15;

  // ERROR FLAGS
  localparam int FLAG_UNKNOWN = 0;
  localparam int FLAG_REJECTED = 1;
  localparam int FLAG_EMPTY_SEGMENT = 2;
  localparam int FLAG_LONG_PACKET = 3;

  // CONTEXT INDICES
  localparam int CTX_SIG = 0;           // 0 to 5, by level
  localparam int CTX_SIGN = 6;
  localparam int CTX_REFINE_FIRST = 7;
  localparam int CTX_REFINE_LATER = 8;
  localparam int CTX_SET = 9;           // 9 to 14, by level
  localparam int CTX_CHILD = 15;        // 15 to 20, by level
  localparam int CONTEXTS = 21;

  // BLOCK AND BANK SIZES
  localparam int BEATS = 256;
  localparam int COEF_WORDS = 512;
  localparam int LIST_WORDS = 256;
  localparam int SEGMENT_FIFO_WORDS = 64;

  // Cycles from drain_issue high at a lane input to drain_valid high at its output: the bank
  // control registers the address, the macro reads at the next edge, and the capture register
  // takes the data one edge later.
  localparam int DRAIN_LATENCY = 3;

endpackage
