// =============================================================================
// det_level_table.sv
// Ideal levels from the target taps
// =============================================================================

module det_level_table
  import det_pkg::*;
(
  input  logic [TAPS*TAP_WIDTH-1:0] taps,
  output logic [LEVEL_BITS-1:0]     levels
);

  localparam int SUM_WIDTH_LEVEL = LEVEL_WIDTH + 1;
  localparam int HALF            = LEVELS / 2;

  // ---------------------------------------------------------------------------
  // Sums with +h0
  // ---------------------------------------------------------------------------

  // Node k of the tree holds the sum of +h0 and the signed taps chosen by the
  // bits of k below its leading one, so node i is level i for every i of the
  // upper half.
  logic signed [SUM_WIDTH_LEVEL-1:0] node [LEVELS];
  logic signed [SUM_WIDTH_LEVEL-1:0] tap  [TAPS];

  for (genvar j = 0; j < TAPS; j++) begin : g_tap
    assign tap[j] = SUM_WIDTH_LEVEL'(signed'(taps[j*TAP_WIDTH +: TAP_WIDTH]));
  end

  assign node[0] = '0;
  assign node[1] = tap[0];

  for (genvar depth = 1; depth < TAPS; depth++) begin : g_depth
    for (genvar k = 2 ** (depth - 1); k < 2 ** depth; k++) begin : g_node
      assign node[2*k]     = node[k] - tap[depth];
      assign node[2*k + 1] = node[k] + tap[depth];
    end
  end

  // ---------------------------------------------------------------------------
  // Levels
  // ---------------------------------------------------------------------------

  // The lower half mirrors the upper one with every sign flipped. Only +128
  // is out of range, so saturation tests the top two bits alone.
  logic signed [SUM_WIDTH_LEVEL-1:0] sum [LEVELS];

  for (genvar i = 0; i < LEVELS; i++) begin : g_level
    if (i < HALF) begin : g_lower
      assign sum[i] = -node[LEVELS - 1 - i];
    end else begin : g_upper
      assign sum[i] = node[i];
    end

    assign levels[i*LEVEL_WIDTH +: LEVEL_WIDTH] =
      (sum[i][SUM_WIDTH_LEVEL-1 -: 2] == 2'b01) ? {1'b0, {(LEVEL_WIDTH-1){1'b1}}}
                                                : sum[i][LEVEL_WIDTH-1:0];
  end

endmodule
