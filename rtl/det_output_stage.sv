// =============================================================================
// det_output_stage.sv
// Output FIFO, LLR port and period room
// =============================================================================

module det_output_stage
  import det_pkg::*;
(
  input  logic                              clk,
  input  logic                              gated_clk,
  input  logic                              rst_n,
  input  logic                              port_reset_n,

  // Drain
  input  logic                              take,
  input  logic                              arrive_valid,
  input  logic [LANES*OUT_LANE_WIDTH-1:0]   arrive_data,
  input  logic                              arrive_last,
  input  logic [POSITION_WIDTH:0]           owed,
  output logic                              space,

  // Period room, one copy per engine
  output logic                              room_next,
  output logic [LANES-1:0]                  llr_room,

  // LLR port
  output logic                              llr_valid,
  input  logic                              llr_ready,
  output logic [LANES*OUT_LANE_WIDTH-1:0]   llr_data,

  // Status
  output logic                              sector_done,
  output logic                              occupied
);

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  // D + L + 1 = 12 reads are owed at a room decision in steady state. The
  // decision does not look at llr_ready in its own cycle, so the FIFO holds
  // one entry more, and the output register adds one slot.

  localparam int FIFO_DEPTH     = 13;
  localparam int SLOTS          = FIFO_DEPTH + 1;
  localparam int POINTER_WIDTH  = $clog2(FIFO_DEPTH);
  localparam int COUNT_WIDTH    = $clog2(FIFO_DEPTH + 1);
  localparam int SLOT_WIDTH     = $clog2(SLOTS + 1);
  localparam int CLAIM_WIDTH    = POSITION_WIDTH + 2;
  localparam int DATA_WIDTH     = LANES * OUT_LANE_WIDTH;
  localparam int ENTRY_WIDTH    = DATA_WIDTH + 1;

  localparam logic [POINTER_WIDTH-1:0] LAST_POINTER = POINTER_WIDTH'(FIFO_DEPTH - 1);

  // ---------------------------------------------------------------------------
  // Slot accounting
  // ---------------------------------------------------------------------------
  // A slot is held from the cycle a read is taken until its beat leaves the
  // port, so reads in the address and data stages are counted.

  logic                  valid;
  logic                  departing;
  logic [SLOT_WIDTH-1:0] occupancy;
  logic [CLAIM_WIDTH-1:0] claimed;

  // The port gate has a reset synchronizer of its own beside the LLR pins,
  // because the main one stands at the far edge of the die.
  assign llr_valid = valid & port_reset_n;
  assign departing = llr_valid & llr_ready;
  assign space     = occupancy < SLOT_WIDTH'(SLOTS);
  assign claimed   = CLAIM_WIDTH'(occupancy) + CLAIM_WIDTH'(owed);
  assign room_next = claimed <= CLAIM_WIDTH'(SLOTS);
  assign occupied  = occupancy != '0;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      occupancy <= '0;
    end else begin
      occupancy <= occupancy + SLOT_WIDTH'(take) - SLOT_WIDTH'(departing);
    end
  end

  // One register per engine; the keep attribute stops synthesis from merging
  // the copies.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_room
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        llr_room[lane] <= 1'b0;
      end else begin
        llr_room[lane] <= room_next;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // FIFO
  // ---------------------------------------------------------------------------
  // An arriving beat goes straight to the output register when the FIFO is
  // empty and the register is free.

  logic [ENTRY_WIDTH-1:0]   entries [FIFO_DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   count;
  logic                     output_free;
  logic                     pop;
  logic                     bypass;
  logic                     push;

  assign output_free = ~valid | departing;
  assign pop         = output_free & count != '0;
  assign bypass      = output_free & count == '0 & arrive_valid;
  assign push        = arrive_valid & ~bypass;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer == LAST_POINTER ? '0 : write_pointer + POINTER_WIDTH'(1);
      end
      if (pop) begin
        read_pointer <= read_pointer == LAST_POINTER ? '0 : read_pointer + POINTER_WIDTH'(1);
      end
      count <= count + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);
    end
  end

  // Arriving data are written at the write pointer whether or not they are
  // pushed, since that entry is free. This keeps llr_ready off the entry
  // enables.
  always_ff @(posedge gated_clk) begin
    if (arrive_valid) begin
      entries[write_pointer] <= {arrive_last, arrive_data};
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  logic [DATA_WIDTH-1:0] data;
  logic                  last;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else if (output_free) begin
      valid <= pop | bypass;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (pop) begin
      {last, data} <= entries[read_pointer];
    end else if (bypass) begin
      {last, data} <= {arrive_last, arrive_data};
    end
  end

  assign llr_data = data & {DATA_WIDTH{llr_valid}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sector_done <= 1'b0;
    end else begin
      sector_done <= departing & last;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // Checks start at the first logic reset, because the reset synchronizer
  // and the flops behind it power up at random
  logic checking = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end
  end

  // The room rule keeps the FIFO from overflowing
  always_ff @(posedge clk) begin
    if (rst_n && checking) begin
      assert (!(push && !pop && count == COUNT_WIDTH'(FIFO_DEPTH)));
    end
  end

endmodule
