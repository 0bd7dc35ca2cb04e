// ==========================================================================
// polcalock_pkg.sv  Sizes shared by the Polcalock-NLS units
// ==========================================================================

package polcalock_pkg;

  // Correlator size
  localparam int LANES = 12;
  localparam int TAPS = 128;
  localparam int HALF_TAPS = 64;

  // Time base
  localparam int OFFSETS = 9600;
  localparam int PASSES_PER_ROOT = OFFSETS / LANES;
  localparam int ROOTS = 3;
  localparam int SCHEDULE_DELAY = 160;

  // History
  localparam int HISTORY_SAMPLES = 16384;
  localparam int HISTORY_ADDR_WIDTH = 14;
  localparam int BANKS = 8;
  localparam int BANK_ROWS = 512;
  localparam int BANK_ROW_WIDTH = 9;
  localparam int WORD_WIDTH = 64;
  localparam int SAMPLE_WIDTH = 16;

  // Tracked cells
  localparam int TRACKED_CELLS = 8;
  localparam int CANDIDATES = 8;

  // Output timer, in rx_clk cycles
  localparam int FRAME_COUNTS = 307200;
  localparam int HALF_FRAME_COUNTS = 153600;
  localparam int FRAMES_PER_SECOND = 100;
  localparam int FRAME_PULSE_COUNTS = 64;
  localparam int PPS_COUNTS = 3072;
  localparam int DECIMATION = 16;

  // Memory BIST
  localparam int MACROS = 10;

endpackage
