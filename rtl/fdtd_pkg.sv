// Shared sizes of the block
package fdtd_pkg;

  // Column pair per cycle, fixed by the line-buffer word
  localparam int LANES = 2;

  // Point data
  localparam int P_BITS = 24;
  localparam int C_BITS = 14;
  localparam int MODEL_BITS = 16;
  localparam int POINT_BITS = 64;
  localparam int D_BITS = 12;

  // Slice limits
  localparam int MAX_WIDTH = 1024;
  localparam int MAX_HEIGHT = 1024;
  localparam int SIZE_BITS = 11;
  localparam int COORD_BITS = 10;
  localparam int STEP_BITS = 20;

  // Damping profile
  localparam int PROFILE_ENTRIES = 32;
  localparam int PROFILE_RESET = 2048;

  // Configuration bus
  localparam int CFG_ADDR_BITS = 7;
  localparam int CFG_DATA_BITS = 24;
  localparam logic [CFG_ADDR_BITS-1:0] CFG_WIDTH = 7'h20;
  localparam logic [CFG_ADDR_BITS-1:0] CFG_HEIGHT = 7'h21;
  localparam logic [CFG_ADDR_BITS-1:0] CFG_STEP = 7'h22;
  localparam logic [CFG_ADDR_BITS-1:0] CFG_SOURCE = 7'h23;
  localparam logic [CFG_ADDR_BITS-1:0] CFG_SOURCE_BASE = 7'h28;

  // Window column pair and tile output
  localparam int WINDOW_BITS = 320;
  localparam int PAIR_BITS = 2 * POINT_BITS;
  localparam int RECORD_BITS = 64;

  // Streams of the top
  localparam int IN_BITS = 256;
  localparam int OUT_BITS = 192;
  localparam int SLOTS = 8;

  // Reset pipeline
  localparam int RESET_STAGES_PER_SLOT = 2;
  localparam int RESET_EAST_STAGE = 18;
  localparam int READY_HOLDOFF = 20;

endpackage
