// =============================================================================
// det_bmu.sv
// Branch metrics of all trellis branches
// =============================================================================

module det_bmu
  import det_pkg::*;
(
  input  logic                              clk,
  input  logic [LANE_WIDTH-1:0]             lane,
  input  logic [LEVEL_BITS-1:0]             levels,
  output logic [BRANCHES*GAMMA_WIDTH-1:0]   gamma,
  output logic [BRANCHES*CHANNEL_WIDTH-1:0] channel,
  output logic [3*PRIOR_WIDTH-1:0]          prior
);

  localparam int TOTAL_WIDTH = CHANNEL_WIDTH;

  // ---------------------------------------------------------------------------
  // Saturated squared distance
  // ---------------------------------------------------------------------------

  localparam int NEAR_VALUES = 2 ** SAMPLE_WIDTH;

  // The table is indexed by the low six bits of the error, which is all of it
  // between -32 and 31. Every other error saturates, and so does -32.
  function automatic logic [NEAR_VALUES*DISTANCE_WIDTH-1:0] square_table();
    logic [NEAR_VALUES*DISTANCE_WIDTH-1:0] table_bits;
    for (int index = 0; index < NEAR_VALUES; index++) begin
      int value;
      int scaled;
      value  = index < NEAR_VALUES / 2 ? index : index - NEAR_VALUES;
      scaled = (value * value) >> DISTANCE_SHIFT;
      table_bits[index*DISTANCE_WIDTH +: DISTANCE_WIDTH] = DISTANCE_WIDTH'(scaled > DISTANCE_MAX ? DISTANCE_MAX : scaled);
    end
    return table_bits;
  endfunction

  localparam logic [NEAR_VALUES*DISTANCE_WIDTH-1:0] SQUARES = square_table();

  // A signed table lookup keeps the error out of a magnitude circuit, which
  // would lengthen the bank read path.
  function automatic logic [DISTANCE_WIDTH-1:0] distance(
    input logic signed [ERROR_WIDTH-1:0] error
  );
    logic [SAMPLE_WIDTH-1:0]           near;
    logic [ERROR_WIDTH-SAMPLE_WIDTH:0] high;
    near = error[SAMPLE_WIDTH-1:0];
    high = error[ERROR_WIDTH-1:SAMPLE_WIDTH-1];
    if (&high || ~|high) begin
      return SQUARES[near*DISTANCE_WIDTH +: DISTANCE_WIDTH];
    end
    return DISTANCE_WIDTH'(DISTANCE_MAX);
  endfunction

  // ---------------------------------------------------------------------------
  // Four-way selection
  // ---------------------------------------------------------------------------

  // All six comparisons are made at once and the first winning input is
  // selected, which puts one comparison in the path in place of two.
  function automatic logic [3:0] first_winner(
    input logic beats_0_1,
    input logic beats_0_2,
    input logic beats_0_3,
    input logic beats_1_2,
    input logic beats_1_3,
    input logic beats_2_3
  );
    logic [3:0] pick;
    pick[0] = beats_0_1 && beats_0_2 && beats_0_3;
    pick[1] = !beats_0_1 && beats_1_2 && beats_1_3;
    pick[2] = !beats_0_2 && !beats_1_2 && beats_2_3;
    pick[3] = !beats_0_3 && !beats_1_3 && !beats_2_3;
    return pick;
  endfunction

  function automatic logic [TOTAL_WIDTH-1:0] smallest_of_four(
    input logic [TOTAL_WIDTH-1:0] first,
    input logic [TOTAL_WIDTH-1:0] second,
    input logic [TOTAL_WIDTH-1:0] third,
    input logic [TOTAL_WIDTH-1:0] fourth
  );
    logic [3:0] pick;
    pick = first_winner(first <= second, first <= third, first <= fourth, second <= third, second <= fourth, third <= fourth);
    return ({TOTAL_WIDTH{pick[0]}} & first) | ({TOTAL_WIDTH{pick[1]}} & second) | ({TOTAL_WIDTH{pick[2]}} & third) | ({TOTAL_WIDTH{pick[3]}} & fourth);
  endfunction

  function automatic logic signed [RAW_WIDTH-1:0] largest_of_four(
    input logic signed [RAW_WIDTH-1:0] first,
    input logic signed [RAW_WIDTH-1:0] second,
    input logic signed [RAW_WIDTH-1:0] third,
    input logic signed [RAW_WIDTH-1:0] fourth
  );
    logic [3:0] pick;
    pick = first_winner(first >= second, first >= third, first >= fourth, second >= third, second >= fourth, third >= fourth);
    return ({RAW_WIDTH{pick[0]}} & first) | ({RAW_WIDTH{pick[1]}} & second) | ({RAW_WIDTH{pick[2]}} & third) | ({RAW_WIDTH{pick[3]}} & fourth);
  endfunction

  // ---------------------------------------------------------------------------
  // Stage 1: distances to every level
  // ---------------------------------------------------------------------------

  logic signed [SAMPLE_WIDTH-1:0] sample_first;
  logic signed [SAMPLE_WIDTH-1:0] sample_second;
  logic [DISTANCE_WIDTH-1:0]      distance_first  [LEVELS];
  logic [DISTANCE_WIDTH-1:0]      distance_second [LEVELS];

  logic [DISTANCE_WIDTH-1:0]      first_stage2    [LEVELS];
  logic [DISTANCE_WIDTH-1:0]      second_stage2   [LEVELS];
  logic [3*PRIOR_WIDTH-1:0]       prior_stage2;

  assign sample_first  = lane[0 +: SAMPLE_WIDTH];
  assign sample_second = lane[SAMPLE_WIDTH +: SAMPLE_WIDTH];

  for (genvar level = 0; level < LEVELS; level++) begin : g_distance
    logic signed [LEVEL_WIDTH-1:0] ideal;

    assign ideal                  = levels[level*LEVEL_WIDTH +: LEVEL_WIDTH];
    assign distance_first[level]  = distance(ERROR_WIDTH'(sample_first) - ERROR_WIDTH'(ideal));
    assign distance_second[level] = distance(ERROR_WIDTH'(sample_second) - ERROR_WIDTH'(ideal));
  end

  always_ff @(posedge clk) begin
    for (int level = 0; level < LEVELS; level++) begin
      first_stage2[level]  <= distance_first[level];
      second_stage2[level] <= distance_second[level];
    end
    prior_stage2 <= lane[2*SAMPLE_WIDTH +: 3*PRIOR_WIDTH];
  end

  // ---------------------------------------------------------------------------
  // Stage 2: distance sums and the nearest branch of each symbol
  // ---------------------------------------------------------------------------

  logic [TOTAL_WIDTH-1:0]   total   [BRANCHES];
  logic [TOTAL_WIDTH-1:0]   nearest [SYMBOLS];

  logic [TOTAL_WIDTH-1:0]   total_stage3   [BRANCHES];
  logic [TOTAL_WIDTH-1:0]   nearest_stage3 [SYMBOLS];
  logic [3*PRIOR_WIDTH-1:0] prior_stage3;

  // The first sample sees level {p, a, b, c} and the second {q, p, a, b} for
  // the branch from state {a, b, c} with symbol {p, q}.
  for (genvar branch = 0; branch < BRANCHES; branch++) begin : g_total
    localparam int STATE        = branch / SYMBOLS;
    localparam int SYMBOL       = branch % SYMBOLS;
    localparam int FIRST_LEVEL  = ((SYMBOL >> 1) << MEMORY) | STATE;
    localparam int SECOND_LEVEL = ((SYMBOL & 1) << MEMORY) | ((SYMBOL >> 1) << (MEMORY - 1)) | (STATE >> 1);

    assign total[branch] = TOTAL_WIDTH'(first_stage2[FIRST_LEVEL]) + TOTAL_WIDTH'(second_stage2[SECOND_LEVEL]);
  end

  // Adjacent states are paired first, and the four winners are compared all
  // at once.
  for (genvar symbol = 0; symbol < SYMBOLS; symbol++) begin : g_nearest
    logic [TOTAL_WIDTH-1:0] pair [STATES/2];

    for (genvar index = 0; index < STATES / 2; index++) begin : g_pair
      localparam int EVEN = SYMBOLS * (2 * index) + symbol;
      localparam int ODD  = SYMBOLS * (2 * index + 1) + symbol;

      assign pair[index] = total[EVEN] <= total[ODD] ? total[EVEN] : total[ODD];
    end

    assign nearest[symbol] = smallest_of_four(pair[0], pair[1], pair[2], pair[3]);
  end

  always_ff @(posedge clk) begin
    for (int branch = 0; branch < BRANCHES; branch++) begin
      total_stage3[branch] <= total[branch];
    end
    for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
      nearest_stage3[symbol] <= nearest[symbol];
    end
    prior_stage3 <= prior_stage2;
  end

  // ---------------------------------------------------------------------------
  // Stage 3: offset to the largest raw metric and floor
  // ---------------------------------------------------------------------------

  logic signed [RAW_WIDTH-1:0] apriori   [SYMBOLS];
  logic signed [RAW_WIDTH-1:0] candidate [SYMBOLS];
  logic signed [RAW_WIDTH-1:0] top;

  assign apriori[0] = '0;

  for (genvar symbol = 1; symbol < SYMBOLS; symbol++) begin : g_apriori
    logic signed [PRIOR_WIDTH-1:0] value;

    assign value           = prior_stage3[(symbol-1)*PRIOR_WIDTH +: PRIOR_WIDTH];
    assign apriori[symbol] = RAW_WIDTH'(value);
  end

  for (genvar symbol = 0; symbol < SYMBOLS; symbol++) begin : g_candidate
    assign candidate[symbol] = apriori[symbol] - RAW_WIDTH'(nearest_stage3[symbol]);
  end

  assign top = largest_of_four(candidate[0], candidate[1], candidate[2], candidate[3]);

  // The offset is the raw metric plus B and is formed while the top is
  // found. No raw metric exceeds the top, so the difference is at most B and
  // its low bits hold it whenever it is not negative.
  for (genvar branch = 0; branch < BRANCHES; branch++) begin : g_gamma
    localparam int SYMBOL = branch % SYMBOLS;

    logic signed [RAW_WIDTH-1:0] offset;
    logic signed [RAW_WIDTH-1:0] difference;

    assign offset     = apriori[SYMBOL] + RAW_WIDTH'(BRANCH_BOUND) - RAW_WIDTH'(total_stage3[branch]);
    assign difference = offset - top;

    always_ff @(posedge clk) begin
      gamma[branch*GAMMA_WIDTH +: GAMMA_WIDTH] <= difference[RAW_WIDTH-1] ? '0 : difference[GAMMA_WIDTH-1:0];
    end
  end

  // The LLR unit takes the distance sums without the a priori term and the
  // floor. Unused in the warm-up and forward BMUs, where synthesis drops it.
  always_ff @(posedge clk) begin
    for (int branch = 0; branch < BRANCHES; branch++) begin
      channel[branch*CHANNEL_WIDTH +: CHANNEL_WIDTH] <= total_stage3[branch];
    end
    prior <= prior_stage3;
  end

endmodule
