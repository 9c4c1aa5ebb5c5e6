// =============================================================================
// det_metric_store.sv
// Forward-metric store on two register-file banks
// =============================================================================

module det_metric_store
  import det_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           write_enable,
  input  logic                           write_bank,
  input  logic [POSITION_WIDTH-1:0]      write_address,
  input  logic [STATES*METRIC_WIDTH-1:0] write_data,
  input  logic                           read_enable,
  input  logic                           read_bank,
  input  logic [POSITION_WIDTH-1:0]      read_address,
  output logic [STATES*METRIC_WIDTH-1:0] read_data
);

  localparam int BANKS = 2;

  logic [STATES*METRIC_WIDTH-1:0] bank_data [BANKS];
  logic                           read_select;

  // ---------------------------------------------------------------------------
  // Banks, window w in bank w mod 2
  // ---------------------------------------------------------------------------

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    det_regfile_64x64 u_regfile (
      .clk           (clk),
      .rst_n         (rst_n),
      .write_enable  (write_enable && write_bank == 1'(bank)),
      .write_address (write_address),
      .write_data    (write_data),
      .read_enable   (read_enable && read_bank == 1'(bank)),
      .read_address  (read_address),
      .read_data     (bank_data[bank])
    );
  end

  // ---------------------------------------------------------------------------
  // Read bank select
  // ---------------------------------------------------------------------------

  // The select follows the read so that the output holds between reads, as
  // the banks do.
  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_select <= read_bank;
    end
  end

  assign read_data = bank_data[read_select];

endmodule
