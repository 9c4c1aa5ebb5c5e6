// =============================================================================
// det_pkg.sv
// Detector sizes, widths and arithmetic constants
// =============================================================================

package det_pkg;

  // Trellis
  localparam int STATES          = 8;
  localparam int MEMORY          = $clog2(STATES);
  localparam int TAPS            = MEMORY + 1;
  localparam int LEVELS          = 2 ** TAPS;
  localparam int SYMBOLS         = 4;
  localparam int BRANCHES        = STATES * SYMBOLS;

  // Input lane
  localparam int SAMPLE_WIDTH    = 6;
  localparam int PRIOR_WIDTH     = 5;
  localparam int LANE_WIDTH      = 2 * SAMPLE_WIDTH + 3 * PRIOR_WIDTH;
  localparam int LANES           = 4;

  // Target and ideal levels
  localparam int TAP_WIDTH       = 6;
  localparam int LEVEL_WIDTH     = 8;
  localparam int LEVEL_BITS      = LEVELS * LEVEL_WIDTH;

  // Branch metrics
  localparam int ERROR_WIDTH     = 9;
  localparam int DISTANCE_SHIFT  = 3;
  localparam int DISTANCE_WIDTH  = 7;
  localparam int DISTANCE_MAX    = 127;
  localparam int CHANNEL_WIDTH   = DISTANCE_WIDTH + 1;
  localparam int RAW_WIDTH       = 10;
  localparam int BRANCH_BOUND    = 42;
  localparam int GAMMA_WIDTH     = 6;

  // State metrics and LLRs
  localparam int METRIC_WIDTH    = 8;
  localparam int SUM_WIDTH       = 10;
  localparam int POSTERIOR_WIDTH = 10;
  localparam int EXTRINSIC_WIDTH = 11;
  localparam int LLR_WIDTH       = 6;
  localparam int OUT_LANE_WIDTH  = 3 * LLR_WIDTH + 2;

  // Windows and sectors
  localparam int WINDOW          = 64;
  localparam int POSITION_WIDTH  = 6;
  localparam int QUARTER_WIDTH   = 8;

  // Scan
  localparam int ENGINE_CHAINS   = 4;
  localparam int TOP_CHAINS      = 4;
  localparam int CHAINS          = LANES * ENGINE_CHAINS + TOP_CHAINS;

endpackage
