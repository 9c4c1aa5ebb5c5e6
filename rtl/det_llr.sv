// =============================================================================
// det_llr.sv
// Symbol LLRs from forward, branch and backward metrics
// =============================================================================

module det_llr
  import det_pkg::*;
(
  input  logic                            clk,
  input  logic [STATES*METRIC_WIDTH-1:0]  beta,
  input  logic [BRANCHES*GAMMA_WIDTH-1:0] gamma,
  input  logic [3*PRIOR_WIDTH-1:0]        prior,
  input  logic [STATES*METRIC_WIDTH-1:0]  alpha,
  output logic [OUT_LANE_WIDTH-1:0]       result
);

  localparam int PAIRS = STATES / 2;
  localparam int QUADS = STATES / 4;

  localparam logic signed [POSTERIOR_WIDTH-1:0] LLR_MAX = 2 ** (LLR_WIDTH - 1) - 1;
  localparam logic signed [POSTERIOR_WIDTH-1:0] LLR_MIN = -(2 ** (LLR_WIDTH - 1));

  // ---------------------------------------------------------------------------
  // Stage 4 to 5 registers
  // ---------------------------------------------------------------------------

  logic [STATES*METRIC_WIDTH-1:0]  beta_stage5;
  logic [BRANCHES*GAMMA_WIDTH-1:0] gamma_stage5;
  logic [3*PRIOR_WIDTH-1:0]        prior_stage5;

  always_ff @(posedge clk) begin
    beta_stage5  <= beta;
    gamma_stage5 <= gamma;
    prior_stage5 <= prior;
  end

  // ---------------------------------------------------------------------------
  // Stage 5: normalization and transition sums
  // ---------------------------------------------------------------------------

  // The spread of the metrics is at most 84, so the differences against
  // state 0 are exact as signed 8-bit numbers. Beta and the branch metric are
  // added first, which leaves the alpha path from the store with one
  // subtraction and one addition.
  logic signed [METRIC_WIDTH-1:0] alpha_normal [STATES];
  logic signed [METRIC_WIDTH-1:0] beta_normal  [STATES];
  logic signed [METRIC_WIDTH-1:0] tail         [BRANCHES];
  logic signed [SUM_WIDTH-1:0]    transition   [BRANCHES];

  logic signed [SUM_WIDTH-1:0]    transition_stage6 [BRANCHES];
  logic [3*PRIOR_WIDTH-1:0]       prior_stage6;

  for (genvar state = 0; state < STATES; state++) begin : g_normal
    assign alpha_normal[state] = alpha[state*METRIC_WIDTH +: METRIC_WIDTH] - alpha[0 +: METRIC_WIDTH];
    assign beta_normal[state]  = beta_stage5[state*METRIC_WIDTH +: METRIC_WIDTH] - beta_stage5[0 +: METRIC_WIDTH];
  end

  for (genvar branch = 0; branch < BRANCHES; branch++) begin : g_transition
    localparam int STATE     = branch / SYMBOLS;
    localparam int SYMBOL    = branch % SYMBOLS;
    localparam int SUCCESSOR = ((SYMBOL & 1) << (MEMORY - 1)) | ((SYMBOL >> 1) << (MEMORY - 2)) | (STATE >> 2);

    assign tail[branch]       = beta_normal[SUCCESSOR] + METRIC_WIDTH'(gamma_stage5[branch*GAMMA_WIDTH +: GAMMA_WIDTH]);
    assign transition[branch] = SUM_WIDTH'(alpha_normal[STATE]) + SUM_WIDTH'(tail[branch]);
  end

  always_ff @(posedge clk) begin
    for (int branch = 0; branch < BRANCHES; branch++) begin
      transition_stage6[branch] <= transition[branch];
    end
    prior_stage6 <= prior_stage5;
  end

  // ---------------------------------------------------------------------------
  // Stage 6: first two maximum levels
  // ---------------------------------------------------------------------------

  logic signed [SUM_WIDTH-1:0] pair        [SYMBOLS][PAIRS];
  logic signed [SUM_WIDTH-1:0] quad        [SYMBOLS][QUADS];
  logic signed [SUM_WIDTH-1:0] quad_stage7 [SYMBOLS][QUADS];
  logic [3*PRIOR_WIDTH-1:0]    prior_stage7;

  for (genvar symbol = 0; symbol < SYMBOLS; symbol++) begin : g_quad
    for (genvar index = 0; index < PAIRS; index++) begin : g_pair
      localparam int FIRST  = SYMBOLS * (2 * index) + symbol;
      localparam int SECOND = SYMBOLS * (2 * index + 1) + symbol;

      assign pair[symbol][index] = transition_stage6[FIRST] >= transition_stage6[SECOND] ? transition_stage6[FIRST] : transition_stage6[SECOND];
    end

    for (genvar index = 0; index < QUADS; index++) begin : g_index
      assign quad[symbol][index] = pair[symbol][2*index] >= pair[symbol][2*index+1] ? pair[symbol][2*index] : pair[symbol][2*index+1];
    end
  end

  always_ff @(posedge clk) begin
    for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
      for (int index = 0; index < QUADS; index++) begin
        quad_stage7[symbol][index] <= quad[symbol][index];
      end
    end
    prior_stage7 <= prior_stage6;
  end

  // ---------------------------------------------------------------------------
  // Stage 7: last maximum level
  // ---------------------------------------------------------------------------

  logic signed [SUM_WIDTH-1:0] largest        [SYMBOLS];
  logic signed [SUM_WIDTH-1:0] largest_stage8 [SYMBOLS];
  logic [3*PRIOR_WIDTH-1:0]    prior_stage8;

  for (genvar symbol = 0; symbol < SYMBOLS; symbol++) begin : g_largest
    assign largest[symbol] = quad_stage7[symbol][0] >= quad_stage7[symbol][1] ? quad_stage7[symbol][0] : quad_stage7[symbol][1];
  end

  always_ff @(posedge clk) begin
    for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
      largest_stage8[symbol] <= largest[symbol];
    end
    prior_stage8 <= prior_stage7;
  end

  // ---------------------------------------------------------------------------
  // Stage 8: extrinsic LLRs and hard symbol
  // ---------------------------------------------------------------------------

  logic signed [POSTERIOR_WIDTH-1:0] extrinsic [1:SYMBOLS-1];
  logic signed [LLR_WIDTH-1:0]       clipped   [1:SYMBOLS-1];
  logic [1:0]                        hard;
  logic                              beats_0_1;
  logic                              beats_0_2;
  logic                              beats_0_3;
  logic                              beats_1_2;
  logic                              beats_1_3;
  logic                              beats_2_3;

  for (genvar symbol = 1; symbol < SYMBOLS; symbol++) begin : g_extrinsic
    logic signed [PRIOR_WIDTH-1:0] apriori;

    assign apriori           = prior_stage8[(symbol-1)*PRIOR_WIDTH +: PRIOR_WIDTH];
    assign extrinsic[symbol] = POSTERIOR_WIDTH'(largest_stage8[symbol]) - POSTERIOR_WIDTH'(largest_stage8[0]) - POSTERIOR_WIDTH'(apriori);

    assign clipped[symbol] = extrinsic[symbol] > LLR_MAX ? LLR_MAX[LLR_WIDTH-1:0] :
                             extrinsic[symbol] < LLR_MIN ? LLR_MIN[LLR_WIDTH-1:0] :
                             extrinsic[symbol][LLR_WIDTH-1:0];
  end

  // Ties go to the lower symbol value.
  assign beats_0_1 = largest_stage8[0] >= largest_stage8[1];
  assign beats_0_2 = largest_stage8[0] >= largest_stage8[2];
  assign beats_0_3 = largest_stage8[0] >= largest_stage8[3];
  assign beats_1_2 = largest_stage8[1] >= largest_stage8[2];
  assign beats_1_3 = largest_stage8[1] >= largest_stage8[3];
  assign beats_2_3 = largest_stage8[2] >= largest_stage8[3];

  always_comb begin
    if (beats_0_1 && beats_0_2 && beats_0_3) begin
      hard = 2'd0;
    end else if (!beats_0_1 && beats_1_2 && beats_1_3) begin
      hard = 2'd1;
    end else if (!beats_0_2 && !beats_1_2 && beats_2_3) begin
      hard = 2'd2;
    end else begin
      hard = 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    result <= {hard, clipped[3], clipped[2], clipped[1]};
  end

endmodule
