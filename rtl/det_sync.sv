// =============================================================================
// det_sync.sv
// Two-stage synchronizer for independent bits
// =============================================================================

module det_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data,
  output logic [WIDTH-1:0] synced
);

  // The first stage may go metastable, so it feeds the second stage and
  // nothing else. No reset, so the pair stays a plain flop chain.
  logic [WIDTH-1:0] first_stage;
  logic [WIDTH-1:0] second_stage;

  always_ff @(posedge clk) begin
    first_stage  <= data;
    second_stage <= first_stage;
  end

  assign synced = second_stage;

endmodule
