// =============================================================================
// det_input_stage.sv
// Sample port, sector tagging and lane registers
// =============================================================================

module det_input_stage
  import det_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            port_reset_n,

  // Sample port
  input  logic                            smp_valid,
  output logic                            smp_ready,
  input  logic [LANES*LANE_WIDTH-1:0]     smp_data,

  // Configuration
  input  logic                            loaded,
  input  logic                            pause,
  input  logic [QUARTER_WIDTH-1:0]        quarter,

  // Output side and engines
  input  logic                            llr_room,
  input  logic                            room_next,
  input  logic                            engines_busy,

  // Lane registers, one copy per engine
  output logic [LANES-1:0]                lane_valid,
  output logic [LANES-1:0]                lane_last,
  output logic [LANES*LANE_WIDTH-1:0]     lane_data,

  // Status
  output logic                            grid_parity,
  output logic                            idle,
  output logic                            drained
);

  localparam int                        DATA_WIDTH = LANES * LANE_WIDTH;
  localparam logic [POSITION_WIDTH-1:0] LAST_POSITION = POSITION_WIDTH'(WINDOW - 1);

  logic ready;
  logic take;

  // The port gate closes two cycles before rst_n resets the logic here
  assign smp_ready = ready & port_reset_n;
  assign take      = smp_valid & smp_ready;

  // ---------------------------------------------------------------------------
  // Sector position of the next beat at the port
  // ---------------------------------------------------------------------------

  logic [POSITION_WIDTH-1:0] beat_position;
  logic [QUARTER_WIDTH-1:0]  beat_window;
  logic                      beat_opens_window;
  logic                      beat_first;
  logic                      beat_last;

  assign beat_opens_window = beat_position == '0;
  assign beat_first        = beat_opens_window & beat_window == '0;
  assign beat_last         = beat_position == LAST_POSITION & beat_window == quarter;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_position <= '0;
      beat_window   <= '0;
    end else if (take) begin
      beat_position <= beat_position + POSITION_WIDTH'(1);
      if (beat_position == LAST_POSITION) begin
        if (beat_last) begin
          beat_window <= '0;
        end else begin
          beat_window <= beat_window + QUARTER_WIDTH'(1);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Copy of the engines' sequencer
  // ---------------------------------------------------------------------------
  // It sees the lane registers and llr_room one cycle before the engines'
  // port registers do, so it runs one cycle ahead of every engine.

  logic [1:0] grid_bank;
  logic       grid_running;
  logic       accept_window;
  logic       accept_first;
  logic       first_idle_ahead;
  logic       first_room_ahead;

  det_sequencer u_grid (
    .clk              (clk),
    .rst_n            (rst_n),
    .lane_valid       (lane_valid[0]),
    .lane_last        (lane_last[0]),
    .llr_room         (llr_room),
    .write_bank       (grid_bank),
    .write_position   (),
    .read_position    (),
    .warm_read        (),
    .forward_read     (),
    .backward_read    (),
    .first_read       (),
    .forward_first    (),
    .running          (grid_running),
    .accept_window    (accept_window),
    .accept_first     (accept_first),
    .first_idle_ahead (first_idle_ahead),
    .first_room_ahead (first_room_ahead)
  );

  assign grid_parity = grid_bank[0];

  // ---------------------------------------------------------------------------
  // Lane send and skid register
  // ---------------------------------------------------------------------------
  // Only a beat that opens a window inside a sector can wait in the skid
  // register. The first beat of a sector is taken only in the cycle that
  // lets it through at once.

  logic                  skid_valid;
  logic [DATA_WIDTH-1:0] skid_data;
  logic                  port_allowed;
  logic                  send;

  always_comb begin
    if (beat_first) begin
      port_allowed = accept_first;
    end else if (beat_opens_window) begin
      port_allowed = accept_window;
    end else begin
      port_allowed = 1'b1;
    end
  end

  assign send = skid_valid ? accept_window : take & port_allowed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      skid_valid <= ~accept_window;
    end else begin
      skid_valid <= take & ~port_allowed;
    end
  end

  always_ff @(posedge clk) begin
    if (take & ~port_allowed) begin
      skid_data <= smp_data;
    end
  end

  // One flop of each control per engine; the keep attribute stops synthesis
  // from merging the copies.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_valid[lane] <= 1'b0;
      end else begin
        lane_valid[lane] <= send;
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (send) begin
        lane_last[lane] <= ~skid_valid & beat_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      lane_data <= skid_valid ? skid_data : smp_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Registered ready
  // ---------------------------------------------------------------------------
  // The next cycle sees either the beat now at the port or, after a take, the
  // one behind it. Both readies are prepared from registers, and the take
  // only selects between them.

  logic ready_held;
  logic ready_taken;

  always_comb begin
    if (skid_valid & ~accept_window) begin
      ready_held = 1'b0;
    end else if (beat_first) begin
      ready_held = ~pause & (first_idle_ahead | (first_room_ahead & room_next));
    end else begin
      ready_held = 1'b1;
    end
  end

  always_comb begin
    if (~port_allowed) begin
      ready_taken = 1'b0;
    end else if (beat_last) begin
      ready_taken = ~pause & room_next;
    end else begin
      ready_taken = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= loaded & (take ? ready_taken : ready_held);
    end
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------

  assign idle    = ~skid_valid & ~lane_valid[0] & ~grid_running;
  assign drained = pause & ~ready & beat_first & idle & ~engines_busy;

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

  // The first beat of a sector never waits in the skid register
  always_ff @(posedge clk) begin
    if (rst_n && checking) begin
      assert (!(take && beat_first && !port_allowed));
    end
  end

endmodule
