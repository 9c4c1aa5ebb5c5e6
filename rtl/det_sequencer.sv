// =============================================================================
// det_sequencer.sv
// Lane writer and period sequencer of one engine
// =============================================================================

module det_sequencer
  import det_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      lane_valid,
  input  logic                      lane_last,
  input  logic                      llr_room,

  // Bank write of the lane beat
  output logic [1:0]                write_bank,
  output logic [POSITION_WIDTH-1:0] write_position,

  // Stage 0 of the three recursions
  output logic [POSITION_WIDTH-1:0] read_position,
  output logic                      warm_read,
  output logic                      forward_read,
  output logic                      backward_read,
  output logic                      first_read,
  output logic                      forward_first,
  output logic                      running,

  // What the next cycles may accept, for the input stage's copy
  output logic                      accept_window,
  output logic                      accept_first,
  output logic                      first_idle_ahead,
  output logic                      first_room_ahead
);

  localparam int                     PHASE_WIDTH = POSITION_WIDTH + 1;
  localparam int                     COUNT_WIDTH = POSITION_WIDTH + 1;
  localparam logic [COUNT_WIDTH-1:0] FULL_COUNT  = COUNT_WIDTH'(WINDOW);

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------
  // The phase counts the read cycles of a period from 0 to 63 and then holds
  // at 64 until the next period may start. Slot 0 is window P, the one being
  // written, and slots 1 to 3 are windows P-1 to P-3.

  logic [PHASE_WIDTH-1:0] phase;
  logic [COUNT_WIDTH-1:0] write_count;
  logic [1:0]             window;
  logic                   in_sector;
  logic [3:1]             slot_valid;
  logic [3:0]             slot_last;

  // ---------------------------------------------------------------------------
  // Window being written
  // ---------------------------------------------------------------------------

  logic [COUNT_WIDTH-1:0] write_total;
  logic                   window_full;
  logic                   window_empty;
  logic                   window_last;
  logic                   window_ready;

  assign write_total  = write_count + COUNT_WIDTH'(lane_valid);
  assign window_full  = write_total == FULL_COUNT;
  assign window_empty = write_total == '0;
  assign window_last  = slot_last[0] | (lane_valid & lane_last);

  // A window of a sector in progress is awaited; after the last window of a
  // quarter an empty window is simply absent.
  assign window_ready = window_full | (window_empty & ~in_sector);

  // ---------------------------------------------------------------------------
  // Period start
  // ---------------------------------------------------------------------------

  logic reading;
  logic period_end;
  logic late;
  logic work;
  logic advance;
  logic start;
  logic go_idle;
  logic restart;

  assign reading    = running & ~phase[POSITION_WIDTH];
  assign period_end = running & (phase[POSITION_WIDTH] | (&phase[POSITION_WIDTH-1:0]));
  assign late       = running & (phase[POSITION_WIDTH] | (&phase[POSITION_WIDTH-1:1]));
  assign work       = ~window_empty | slot_valid[1] | slot_valid[2];
  assign advance    = period_end & window_ready;
  assign start      = advance & work & llr_room;
  assign go_idle    = advance & ~work;
  assign restart    = ~running & lane_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running     <= 1'b0;
      phase       <= '0;
      window      <= '0;
      write_count <= '0;
      in_sector   <= 1'b0;
      slot_valid  <= '0;
      slot_last   <= '0;
    end else begin
      if (lane_valid) begin
        in_sector <= ~lane_last;
      end

      if (start || go_idle) begin
        running     <= start;
        phase       <= '0;
        window      <= window + 2'd1;
        write_count <= '0;
        slot_valid  <= {slot_valid[2:1], ~window_empty};
        slot_last   <= {slot_last[2:1], window_last, 1'b0};
      end else begin
        write_count  <= write_total;
        slot_last[0] <= window_last;
        if (restart) begin
          running <= 1'b1;
          phase   <= PHASE_WIDTH'(1);
        end else if (reading) begin
          phase <= phase + PHASE_WIDTH'(1);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Bank accesses
  // ---------------------------------------------------------------------------
  // Warm-up on window P-1 runs only when it feeds a backward pass, that is
  // when window P-2 is present and not the last of its quarter.

  assign write_bank     = window;
  assign write_position = write_count[POSITION_WIDTH-1:0];
  assign read_position  = phase[POSITION_WIDTH-1:0];
  assign warm_read      = reading & slot_valid[2] & ~slot_last[2];
  assign forward_read   = reading & slot_valid[2];
  assign backward_read  = reading & slot_valid[3];
  assign first_read     = phase == '0;
  assign forward_first  = ~slot_valid[3] | slot_last[3];

  // ---------------------------------------------------------------------------
  // Acceptance ahead of the grid
  // ---------------------------------------------------------------------------
  // accept_window and accept_first say whether a beat presented in the next
  // cycle may open a window inside a sector, or open a new sector. The two
  // ahead terms look one cycle further for a new sector, assuming no beat
  // arrives next cycle: first_idle_ahead needs nothing more, first_room_ahead
  // needs llr_room high next cycle.

  assign accept_window    = start | (running & write_count == '0 & ~lane_valid);
  assign accept_first     = start | go_idle | (~running & ~lane_valid);
  assign first_idle_ahead = (~running & ~lane_valid) | go_idle | (late & ~start & ~work);
  assign first_room_ahead = late & ~start & ~go_idle & work;

endmodule
