// =============================================================================
// det_bank_array.sv
// Sample banks of one engine and their read multiplexers
// =============================================================================

module det_bank_array
  import det_pkg::*;
(
  input  logic                      clk,

  // Lane writer
  input  logic                      write_enable,
  input  logic [1:0]                write_bank,
  input  logic [POSITION_WIDTH-1:0] write_position,
  input  logic [LANE_WIDTH:0]       write_data,

  // Recursion reads, stage 0
  input  logic [POSITION_WIDTH-1:0] read_position,
  input  logic                      warm_read,
  input  logic                      forward_read,
  input  logic                      backward_read,

  // Read data, stage 1
  output logic [LANE_WIDTH-1:0]     warm_lane,
  output logic [LANE_WIDTH-1:0]     forward_lane,
  output logic [LANE_WIDTH-1:0]     backward_lane,
  output logic                      backward_last
);

  localparam int BANKS      = 4;
  localparam int WORD_WIDTH = LANE_WIDTH + 1;

  logic [WORD_WIDTH-1:0] bank_data       [BANKS];
  logic [BANKS-1:0]      warm_select;
  logic [BANKS-1:0]      forward_select;
  logic [BANKS-1:0]      backward_select;

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------
  // Bank b holds window P when b equals the write bank, and windows P-1, P-2
  // and P-3 one, two and three banks below it. The warm-up and backward passes
  // read in descending position.

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [1:0]                age;
    logic                      is_write;
    logic                      is_warm;
    logic                      is_forward;
    logic                      is_backward;
    logic                      enable;
    logic [POSITION_WIDTH-1:0] address;

    assign age         = write_bank - 2'(bank);
    assign is_write    = age == 2'd0;
    assign is_warm     = age == 2'd1;
    assign is_forward  = age == 2'd2;
    assign is_backward = age == 2'd3;

    assign enable = (is_write & write_enable)
                  | (is_warm & warm_read)
                  | (is_forward & forward_read)
                  | (is_backward & backward_read);

    always_comb begin
      if (is_write) begin
        address = write_position;
      end else if (is_forward) begin
        address = read_position;
      end else begin
        address = ~read_position;
      end
    end

    det_sram_64x28 u_bank (
      .clk        (clk),
      .enable     (enable),
      .write      (is_write),
      .address    (address),
      .write_data (write_data),
      .read_data  (bank_data[bank])
    );

    // Read selects follow the address by one cycle
    always_ff @(posedge clk) begin
      warm_select[bank]     <= is_warm;
      forward_select[bank]  <= is_forward;
      backward_select[bank] <= is_backward;
    end
  end

  // ---------------------------------------------------------------------------
  // Read multiplexers
  // ---------------------------------------------------------------------------

  always_comb begin
    warm_lane     = '0;
    forward_lane  = '0;
    backward_lane = '0;
    backward_last = 1'b0;
    for (int bank = 0; bank < BANKS; bank++) begin
      warm_lane     |= bank_data[bank][LANE_WIDTH-1:0] & {LANE_WIDTH{warm_select[bank]}};
      forward_lane  |= bank_data[bank][LANE_WIDTH-1:0] & {LANE_WIDTH{forward_select[bank]}};
      backward_lane |= bank_data[bank][LANE_WIDTH-1:0] & {LANE_WIDTH{backward_select[bank]}};
      backward_last |= bank_data[bank][LANE_WIDTH] & backward_select[bank];
    end
  end

endmodule
