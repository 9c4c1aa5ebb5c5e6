// =============================================================================
// fakeram7_64x21.v
// Behavioural model of the 64x21 single-port SRAM
// =============================================================================

module fakeram7_64x21 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [5:0]  addr_in,
  input  wire [20:0] wd_in,
  output reg  [20:0] rd_out
);

  reg [20:0] mem [0:63];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
