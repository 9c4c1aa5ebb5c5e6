// =============================================================================
// det_acs.sv
// Add-compare-select state metric recursion
// =============================================================================

module det_acs
  import det_pkg::*;
#(
  parameter bit BACKWARD = 1'b0
) (
  input  logic                            clk,
  input  logic                            enable,
  input  logic                            load,
  input  logic [STATES*METRIC_WIDTH-1:0]  start,
  input  logic [BRANCHES*GAMMA_WIDTH-1:0] gamma,
  output logic [STATES*METRIC_WIDTH-1:0]  metric,
  output logic [STATES*METRIC_WIDTH-1:0]  current
);

  // ---------------------------------------------------------------------------
  // Modulo comparison
  // ---------------------------------------------------------------------------

  // Metrics wrap at 256 and stay within 126 of each other, so the sign of the
  // difference orders them.
  function automatic logic [METRIC_WIDTH-1:0] modulo_max(
    input logic [METRIC_WIDTH-1:0] first,
    input logic [METRIC_WIDTH-1:0] second
  );
    logic [METRIC_WIDTH-1:0] difference;
    difference = first - second;
    return difference[METRIC_WIDTH-1] ? second : first;
  endfunction

  // ---------------------------------------------------------------------------
  // Starting metrics
  // ---------------------------------------------------------------------------

  assign current = load ? start : metric;

  // ---------------------------------------------------------------------------
  // State update
  // ---------------------------------------------------------------------------

  // Forward candidates come from the predecessors {s'[0], b, c} in ascending
  // order, backward candidates from the successors {q, p, s[2]} in ascending
  // order.
  for (genvar state = 0; state < STATES; state++) begin : g_state
    logic [METRIC_WIDTH-1:0] candidate [SYMBOLS];
    logic [METRIC_WIDTH-1:0] lower;
    logic [METRIC_WIDTH-1:0] upper;
    logic [METRIC_WIDTH-1:0] best;

    for (genvar k = 0; k < SYMBOLS; k++) begin : g_candidate
      localparam int FORWARD_SOURCE  = ((state << 2) | k) % STATES;
      localparam int FORWARD_SYMBOL  = (((state >> (MEMORY - 2)) & 1) << 1) | ((state >> (MEMORY - 1)) & 1);
      localparam int BACKWARD_SOURCE = (k << (MEMORY - 2)) | (state >> 2);
      localparam int BACKWARD_SYMBOL = ((k & 1) << 1) | (k >> 1);
      localparam int SOURCE          = BACKWARD ? BACKWARD_SOURCE : FORWARD_SOURCE;
      localparam int BRANCH          = BACKWARD ? SYMBOLS * state + BACKWARD_SYMBOL : SYMBOLS * FORWARD_SOURCE + FORWARD_SYMBOL;

      assign candidate[k] = current[SOURCE*METRIC_WIDTH +: METRIC_WIDTH] + METRIC_WIDTH'(gamma[BRANCH*GAMMA_WIDTH +: GAMMA_WIDTH]);
    end

    assign lower = modulo_max(candidate[0], candidate[1]);
    assign upper = modulo_max(candidate[2], candidate[3]);
    assign best  = modulo_max(lower, upper);

    always_ff @(posedge clk) begin
      if (enable) begin
        metric[state*METRIC_WIDTH +: METRIC_WIDTH] <= best;
      end
    end
  end

endmodule
