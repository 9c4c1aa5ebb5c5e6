// =============================================================================
// det_gray_counter.sv
// Event counter with a Gray-coded register for crossing
// =============================================================================

module det_gray_counter #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst_sync_n,
  input  logic             increment,
  output logic [WIDTH-1:0] gray
);

  logic [WIDTH-1:0] count;
  logic [WIDTH-1:0] count_next;
  logic [WIDTH-1:0] gray_next;

  assign count_next = count + 1'b1;
  assign gray_next  = count_next ^ (count_next >> 1);

  // Only the Gray register leaves this domain, one bit changing per event
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      count <= '0;
      gray  <= '0;
    end else if (increment) begin
      count <= count_next;
      gray  <= gray_next;
    end
  end

endmodule
