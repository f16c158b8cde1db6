`ifndef KDPD_LANES
`define KDPD_LANES 2
`endif

package kdpd_pkg;

  // sizing, 1 or 2
  localparam int LANES = `KDPD_LANES;

  // block flow
  localparam int SLICES = 8;
  localparam int BLOCK_BEATS = 128;
  localparam int FRAME_CYCLES = 512;
  localparam int SPEC_OFFSET = 192;
  localparam int BIN_LATENCY = 7;
  localparam int PAIRS = 64;

  // window and solve timing
  localparam int ACC_DONE = 528;
  localparam int SOLVE_PAIR_CYCLES = 192;
  localparam int SOLVE_READ_CYCLES = PAIRS * SOLVE_PAIR_CYCLES;
  localparam int SOLVE_CYCLES = SOLVE_READ_CYCLES + 64;
  localparam int WINDOW_LOG2_RESET = 3;

  // taps
  localparam int TAPS = 32;
  localparam int TAP_ENTRIES = 8;
  localparam int TAP_VALUES = TAPS * TAP_ENTRIES;
  localparam int COEF_BEATS = 128;

endpackage
