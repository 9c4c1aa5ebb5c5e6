// =============================================================================
// det_config_load.sv
// Detector side of the configuration handshake
// =============================================================================

module det_config_load
  import det_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_sync_n,

  // Handshake and held copy
  input  logic                        request_sync,
  input  logic [TAPS*TAP_WIDTH-1:0]   held_taps,
  input  logic [QUARTER_WIDTH-1:0]    held_quarter,
  output logic                        acknowledge,
  output logic                        ask,

  // Detector
  input  logic                        drained,
  input  logic                        empty,
  output logic                        pause,
  output logic                        loaded,
  output logic                        detector_empty,
  output logic [QUARTER_WIDTH-1:0]    quarter,
  output logic [LEVEL_BITS-1:0]       levels
);

  // ---------------------------------------------------------------------------
  // Handshake
  // ---------------------------------------------------------------------------

  logic load;

  assign load  = rst_sync_n & request_sync & ~acknowledge & drained;
  assign pause = request_sync & ~acknowledge;

  // A reset returns this side to idle. A request still high afterwards is
  // served as a new one, because the held copy cannot change before the
  // acknowledge.
  always_ff @(posedge clk) begin
    acknowledge <= rst_sync_n & request_sync & (acknowledge | drained);
    loaded      <= rst_sync_n & (loaded | load);
    ask         <= rst_sync_n & ~loaded & ~load;
  end

  // Status for the register side
  always_ff @(posedge clk) begin
    detector_empty <= empty;
  end

  // ---------------------------------------------------------------------------
  // Working configuration
  // ---------------------------------------------------------------------------

  // The held copy is stable from the request's rise until the acknowledge
  // has been seen, so the level table works straight from it.
  logic [LEVEL_BITS-1:0] levels_next;

  det_level_table u_level_table (
    .taps   (held_taps),
    .levels (levels_next)
  );

  always_ff @(posedge clk) begin
    if (load) begin
      quarter <= held_quarter;
      levels  <= levels_next;
    end
  end

endmodule
