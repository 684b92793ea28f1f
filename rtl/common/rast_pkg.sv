package rast_pkg;

  // lane count and block shape
  localparam int LANES = 16;
  localparam int BLOCK_COLUMNS = 16;
  localparam int BLOCK_ROWS = 8;
  localparam int BLOCKS = BLOCK_COLUMNS * BLOCK_ROWS;

  // record and evaluation request
  localparam int RECORD_BITS = 256;
  localparam int BEAT_BITS = 128;
  localparam int SEGMENT_BITS = 206;
  localparam int EVAL_BITS = SEGMENT_BITS + 7;

  // lane latency from the input pin register to the output pin register
  localparam int STEP_DEPTH = 7;
  localparam int NEWTON_PASSES = 3;
  localparam int LANE_CAPSULE_LATENCY = 28;
  localparam int LANE_QUAD_LATENCY = LANE_CAPSULE_LATENCY + NEWTON_PASSES * STEP_DEPTH;

  // lane arithmetic
  localparam int T_ONE = 1 << 14;
  localparam int CORDIC_ITERATIONS = 16;
  localparam int CORDIC_SHIFT = 6;
  localparam int CORDIC_WIDTH = 27;
  localparam int MAGNITUDE_SHIFT = 3;
  localparam int PROFILE_SEGMENTS = 16;
  localparam int PROFILE_SLOPE_SHIFT = 6;

  // record fields
  localparam int REC_AX = 0;
  localparam int REC_AY = 16;
  localparam int REC_BX = 32;
  localparam int REC_BY = 48;
  localparam int REC_CX = 64;
  localparam int REC_CY = 80;
  localparam int REC_KAA = 96;
  localparam int REC_KAB = 120;
  localparam int REC_KBB = 144;
  localparam int REC_SEED_M = 168;
  localparam int REC_SEED_SH = 184;
  localparam int REC_HALF_WIDTH = 190;
  localparam int REC_PAINT = 206;
  localparam int REC_BLOCK_X0 = 238;
  localparam int REC_BLOCK_X1 = 242;
  localparam int REC_BLOCK_Y0 = 246;
  localparam int REC_BLOCK_Y1 = 249;
  localparam int REC_QUAD = 252;
  localparam int REC_PATH_END = 253;
  localparam int REC_TILE_END = 254;

  // evaluation request: segment fields, then the block
  localparam int EVAL_BLOCK_X = SEGMENT_BITS;
  localparam int EVAL_BLOCK_Y = SEGMENT_BITS + 4;

  // register ring
  localparam int RING_NODE_TOP = 16;
  localparam int RING_NODE_ALL = 31;
  localparam int RING_WRITE = 31;
  localparam int RING_BLOCKED = 3;
  localparam int RING_BUSY = 2;
  localparam int RING_REFUSED = 1;
  localparam int RING_TAKEN = 0;

  // top pipeline around the lanes
  localparam int LANE_PAIRS = LANES / 2;
  localparam int BROADCAST_STAGES = 3;
  localparam int RETURN_STAGES = 2;

endpackage
