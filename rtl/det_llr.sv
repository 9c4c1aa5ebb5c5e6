// =============================================================================
// det_llr.sv
// Symbol LLRs from forward, channel and backward metrics
// =============================================================================

module det_llr
  import det_pkg::*;
(
  input  logic                              clk,
  input  logic [STATES*METRIC_WIDTH-1:0]    beta,
  input  logic [BRANCHES*CHANNEL_WIDTH-1:0] channel,
  input  logic [3*PRIOR_WIDTH-1:0]          prior,
  input  logic [STATES*METRIC_WIDTH-1:0]    alpha,
  output logic [OUT_LANE_WIDTH-1:0]         result
);

  localparam int PAIRS = STATES / 2;
  localparam int QUADS = STATES / 4;

  localparam logic signed [EXTRINSIC_WIDTH-1:0] LLR_MAX = 2 ** (LLR_WIDTH - 1) - 1;
  localparam logic signed [EXTRINSIC_WIDTH-1:0] LLR_MIN = -(2 ** (LLR_WIDTH - 1));

  // ---------------------------------------------------------------------------
  // Stage 4 to 5 registers
  // ---------------------------------------------------------------------------

  logic [STATES*METRIC_WIDTH-1:0]    beta_stage5;
  logic [BRANCHES*CHANNEL_WIDTH-1:0] channel_stage5;
  logic [3*PRIOR_WIDTH-1:0]          prior_stage5;

  always_ff @(posedge clk) begin
    beta_stage5    <= beta;
    channel_stage5 <= channel;
    prior_stage5   <= prior;
  end

  // ---------------------------------------------------------------------------
  // Stage 5: normalization and channel terms
  // ---------------------------------------------------------------------------

  // The spread of the metrics is at most 84, so the differences against
  // state 0 are exact as signed 8-bit numbers. The alpha path from the store
  // ends at its normalization, and the transition sums wait for stage 6.
  logic signed [METRIC_WIDTH-1:0] alpha_normal [STATES];
  logic signed [METRIC_WIDTH-1:0] beta_normal  [STATES];
  logic signed [SUM_WIDTH-1:0]    tail         [BRANCHES];

  logic signed [METRIC_WIDTH-1:0] alpha_stage6 [STATES];
  logic signed [SUM_WIDTH-1:0]    tail_stage6  [BRANCHES];
  logic [3*PRIOR_WIDTH-1:0]       prior_stage6;

  for (genvar state = 0; state < STATES; state++) begin : g_normal
    assign alpha_normal[state] = alpha[state*METRIC_WIDTH +: METRIC_WIDTH] - alpha[0 +: METRIC_WIDTH];
    assign beta_normal[state]  = beta_stage5[state*METRIC_WIDTH +: METRIC_WIDTH] - beta_stage5[0 +: METRIC_WIDTH];
  end

  for (genvar branch = 0; branch < BRANCHES; branch++) begin : g_tail
    localparam int STATE     = branch / SYMBOLS;
    localparam int SYMBOL    = branch % SYMBOLS;
    localparam int SUCCESSOR = ((SYMBOL & 1) << (MEMORY - 1)) | ((SYMBOL >> 1) << (MEMORY - 2)) | (STATE >> 2);

    assign tail[branch] = SUM_WIDTH'(beta_normal[SUCCESSOR]) - SUM_WIDTH'(channel_stage5[branch*CHANNEL_WIDTH +: CHANNEL_WIDTH]);
  end

  always_ff @(posedge clk) begin
    for (int state = 0; state < STATES; state++) begin
      alpha_stage6[state] <= alpha_normal[state];
    end
    for (int branch = 0; branch < BRANCHES; branch++) begin
      tail_stage6[branch] <= tail[branch];
    end
    prior_stage6 <= prior_stage5;
  end

  // ---------------------------------------------------------------------------
  // Stage 6: transition sums and first maximum level
  // ---------------------------------------------------------------------------

  logic signed [SUM_WIDTH-1:0] transition  [BRANCHES];
  logic signed [SUM_WIDTH-1:0] pair        [SYMBOLS][PAIRS];
  logic signed [SUM_WIDTH-1:0] pair_stage7 [SYMBOLS][PAIRS];
  logic [3*PRIOR_WIDTH-1:0]    prior_stage7;

  for (genvar branch = 0; branch < BRANCHES; branch++) begin : g_transition
    assign transition[branch] = SUM_WIDTH'(alpha_stage6[branch / SYMBOLS]) + tail_stage6[branch];
  end

  for (genvar symbol = 0; symbol < SYMBOLS; symbol++) begin : g_pair
    for (genvar index = 0; index < PAIRS; index++) begin : g_index
      localparam int FIRST  = SYMBOLS * (2 * index) + symbol;
      localparam int SECOND = SYMBOLS * (2 * index + 1) + symbol;

      assign pair[symbol][index] = transition[FIRST] >= transition[SECOND] ? transition[FIRST] : transition[SECOND];
    end
  end

  always_ff @(posedge clk) begin
    for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
      for (int index = 0; index < PAIRS; index++) begin
        pair_stage7[symbol][index] <= pair[symbol][index];
      end
    end
    prior_stage7 <= prior_stage6;
  end

  // ---------------------------------------------------------------------------
  // Stage 7: last two maximum levels and a priori terms
  // ---------------------------------------------------------------------------

  // The a priori LLR is the same on every branch of a symbol, so it is added
  // to both halves of the last level in parallel with their comparison, and
  // the winner's sum is selected. It serves the hard symbol alone.
  logic signed [SUM_WIDTH-1:0]       quad             [SYMBOLS][QUADS];
  logic signed [SUM_WIDTH-1:0]       largest          [SYMBOLS];
  logic signed [POSTERIOR_WIDTH-1:0] posterior        [SYMBOLS];
  logic signed [SUM_WIDTH-1:0]       largest_stage8   [SYMBOLS];
  logic signed [POSTERIOR_WIDTH-1:0] posterior_stage8 [SYMBOLS];

  for (genvar symbol = 0; symbol < SYMBOLS; symbol++) begin : g_largest
    logic                              upper;
    logic signed [POSTERIOR_WIDTH-1:0] apriori;
    logic signed [POSTERIOR_WIDTH-1:0] lower_sum;
    logic signed [POSTERIOR_WIDTH-1:0] upper_sum;

    for (genvar index = 0; index < QUADS; index++) begin : g_quad
      assign quad[symbol][index] = pair_stage7[symbol][2*index] >= pair_stage7[symbol][2*index+1] ? pair_stage7[symbol][2*index] : pair_stage7[symbol][2*index+1];
    end

    if (symbol == 0) begin : g_zero
      assign apriori = '0;
    end else begin : g_value
      assign apriori = POSTERIOR_WIDTH'(signed'(prior_stage7[(symbol-1)*PRIOR_WIDTH +: PRIOR_WIDTH]));
    end

    assign upper     = quad[symbol][0] < quad[symbol][1];
    assign lower_sum = POSTERIOR_WIDTH'(quad[symbol][0]) + apriori;
    assign upper_sum = POSTERIOR_WIDTH'(quad[symbol][1]) + apriori;

    assign largest[symbol]   = upper ? quad[symbol][1] : quad[symbol][0];
    assign posterior[symbol] = upper ? upper_sum : lower_sum;
  end

  always_ff @(posedge clk) begin
    for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
      largest_stage8[symbol]   <= largest[symbol];
      posterior_stage8[symbol] <= posterior[symbol];
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 8: extrinsic LLRs and hard symbol
  // ---------------------------------------------------------------------------

  logic signed [EXTRINSIC_WIDTH-1:0] extrinsic [1:SYMBOLS-1];
  logic signed [LLR_WIDTH-1:0]       clipped   [1:SYMBOLS-1];
  logic [1:0]                        hard;
  logic                              beats_0_1;
  logic                              beats_0_2;
  logic                              beats_0_3;
  logic                              beats_1_2;
  logic                              beats_1_3;
  logic                              beats_2_3;

  for (genvar symbol = 1; symbol < SYMBOLS; symbol++) begin : g_extrinsic
    assign extrinsic[symbol] = EXTRINSIC_WIDTH'(largest_stage8[symbol]) - EXTRINSIC_WIDTH'(largest_stage8[0]);

    assign clipped[symbol] = extrinsic[symbol] > LLR_MAX ? LLR_MAX[LLR_WIDTH-1:0] :
                             extrinsic[symbol] < LLR_MIN ? LLR_MIN[LLR_WIDTH-1:0] :
                             extrinsic[symbol][LLR_WIDTH-1:0];
  end

  // Ties go to the lower symbol value.
  assign beats_0_1 = posterior_stage8[0] >= posterior_stage8[1];
  assign beats_0_2 = posterior_stage8[0] >= posterior_stage8[2];
  assign beats_0_3 = posterior_stage8[0] >= posterior_stage8[3];
  assign beats_1_2 = posterior_stage8[1] >= posterior_stage8[2];
  assign beats_1_3 = posterior_stage8[1] >= posterior_stage8[3];
  assign beats_2_3 = posterior_stage8[2] >= posterior_stage8[3];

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
