// =============================================================================
// det_reorder.sv
// Reorder banks and their drain into the output FIFO
// =============================================================================

module det_reorder
  import det_pkg::*;
(
  input  logic                              clk,
  input  logic                              gated_clk,
  input  logic                              rst_n,

  // Engine outputs
  input  logic [LANES-1:0]                  write_valid,
  input  logic [LANES*POSITION_WIDTH-1:0]   write_position,
  input  logic [LANES-1:0]                  write_window,
  input  logic [LANES-1:0]                  write_last,
  input  logic [LANES*OUT_LANE_WIDTH-1:0]   write_data,

  // Drain
  input  logic                              space,
  output logic                              take,
  output logic                              arrive_valid,
  output logic [LANES*OUT_LANE_WIDTH-1:0]   arrive_data,
  output logic                              arrive_last,

  // Reads still owed in the bank that the next period writes
  input  logic                              room_bank,
  output logic [POSITION_WIDTH:0]           owed,
  output logic                              pending
);

  localparam int                        BANKS         = 2;
  localparam int                        WORD_WIDTH    = OUT_LANE_WIDTH + 1;
  localparam logic [POSITION_WIDTH-1:0] LAST_POSITION = POSITION_WIDTH'(WINDOW - 1);

  // ---------------------------------------------------------------------------
  // Drain order
  // ---------------------------------------------------------------------------
  // A bank is full from the write of position 0, its last, until its last
  // read is taken. The drain reads the older full bank in ascending position
  // and may start in the cycle of that last write.

  logic [BANKS-1:0]          full;
  logic                      reading;
  logic                      read_bank;
  logic [POSITION_WIDTH-1:0] read_position;
  logic [BANKS-1:0]          completing;
  logic [BANKS-1:0]          available;
  logic                      head_valid;
  logic                      head_bank;
  logic [POSITION_WIDTH-1:0] head_position;
  logic                      head_done;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_complete
    assign completing[bank] = write_valid[0] & write_window[0] == 1'(bank) & write_position[POSITION_WIDTH-1:0] == '0;
  end

  assign available     = full | completing;
  assign head_valid    = reading | (|available);
  assign head_bank     = reading ? read_bank : ~available[0];
  assign head_position = reading ? read_position : '0;
  assign take          = head_valid & space;
  assign head_done     = take & head_position == LAST_POSITION;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      full          <= '0;
      reading       <= 1'b0;
      read_bank     <= 1'b0;
      read_position <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        full[bank] <= available[bank] & ~(head_done & head_bank == 1'(bank));
      end
      if (head_done) begin
        reading       <= available[~head_bank];
        read_bank     <= ~head_bank;
        read_position <= '0;
      end else begin
        reading   <= head_valid;
        read_bank <= head_bank;
        if (take) begin
          read_position <= head_position + POSITION_WIDTH'(1);
        end
      end
    end
  end

  // Read address stage, then read data stage
  logic                      read_enable;
  logic                      read_select;
  logic [POSITION_WIDTH-1:0] read_address;
  logic                      arrive_select;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      read_enable  <= 1'b0;
      arrive_valid <= 1'b0;
    end else begin
      read_enable  <= take;
      arrive_valid <= read_enable;
    end
  end

  always_ff @(posedge gated_clk) begin
    read_select   <= head_bank;
    read_address  <= head_position;
    arrive_select <= read_select;
  end

  // Checks start at the first logic reset, because the reset synchronizer
  // and the flops behind it power up at random
  logic checking = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------

  logic [WORD_WIDTH-1:0] bank_data [LANES][BANKS];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
      logic                      write_select;
      logic                      read_here;
      logic [POSITION_WIDTH-1:0] address;

      assign write_select = write_valid[lane] & write_window[lane] == 1'(bank);
      assign read_here    = read_enable & read_select == 1'(bank);
      assign address      = write_select ? write_position[lane*POSITION_WIDTH +: POSITION_WIDTH] : read_address;

      det_sram_64x21 u_bank (
        .clk        (clk),
        .enable     (write_select | read_here),
        .write      (write_select),
        .address    (address),
        .write_data ({write_last[lane], write_data[lane*OUT_LANE_WIDTH +: OUT_LANE_WIDTH]}),
        .read_data  (bank_data[lane][bank])
      );

      // The drain never reads a bank in a cycle that the engine writes it
      always_ff @(posedge clk) begin
        if (rst_n && checking) begin
          assert (!(write_select && read_here));
        end
      end
    end

    assign arrive_data[lane*OUT_LANE_WIDTH +: OUT_LANE_WIDTH] = bank_data[lane][arrive_select][OUT_LANE_WIDTH-1:0];
  end

  // Every lane carries the same sector-end flag; lane 0's is used
  assign arrive_last = bank_data[0][arrive_select][OUT_LANE_WIDTH];

  // ---------------------------------------------------------------------------
  // Reads owed
  // ---------------------------------------------------------------------------

  always_comb begin
    if (!full[room_bank]) begin
      owed = '0;
    end else if (reading & read_bank == room_bank) begin
      owed = (POSITION_WIDTH + 1)'(WINDOW) - (POSITION_WIDTH + 1)'(read_position);
    end else begin
      owed = (POSITION_WIDTH + 1)'(WINDOW);
    end
  end

  assign pending = |full;

endmodule
