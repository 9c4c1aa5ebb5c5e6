// =============================================================================
// det_regfile_64x64.sv
// Wrapper of the 64x64 two-port register file
// =============================================================================

module det_regfile_64x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data
);

  fakeregfile_64x64 u_macro (
    .wclk      (clk),
    .rclk      (clk),
    .wen_in    (write_enable),
    .ren_in    (read_enable),
    .waddr_in  (write_address),
    .raddr_in  (read_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_data)
  );

  // Checks start at the first logic reset, because the reset synchronizer
  // and the flops behind it power up at random
  logic checking = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end
  end

  // The macro returns unknown data for a read of the word written at the same
  // edge, so the sequencer must never issue one.
  always @(posedge clk) begin
    if (rst_n && checking)
      assert (!(write_enable && read_enable && write_address == read_address));
  end

endmodule
