// =============================================================================
// det_reset_sync.sv
// Detector reset synchronizer
// =============================================================================

module det_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n,
  output logic rst_logic_n
);

  logic first_stage;
  logic second_stage;
  logic third_stage;
  logic fourth_stage;

  // Assertion and release both pass the pair, so the port gates that it
  // drives change only on clk edges. No reset, so the pair stays a plain
  // flop chain.
  always_ff @(posedge clk) begin
    first_stage  <= rst_n;
    second_stage <= first_stage;
  end

  // The logic behind the ports is reset two cycles after the port gates
  // close, so no transfer completes into logic that is already in reset.
  always_ff @(posedge clk) begin
    third_stage  <= second_stage;
    fourth_stage <= third_stage;
  end

  // In test mode the tester drives the reset directly, since these flops
  // shift with the scan chains.
  assign rst_sync_n  = test_mode ? rst_n : second_stage;
  assign rst_logic_n = test_mode ? rst_n : fourth_stage;

endmodule
