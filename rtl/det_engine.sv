// =============================================================================
// det_engine.sv
// One detector engine, a hardened partition
// =============================================================================

module det_engine
  import det_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [ENGINE_CHAINS-1:0]  scan_in,
  output logic [ENGINE_CHAINS-1:0]  scan_out,

  // Lane from the input stage
  input  logic                      lane_valid,
  input  logic [LANE_WIDTH-1:0]     lane_data,
  input  logic                      lane_last,
  input  logic [LEVEL_BITS-1:0]     levels,
  input  logic                      llr_room,

  // LLR words to the reorder banks
  output logic                      out_valid,
  output logic [POSITION_WIDTH-1:0] out_position,
  output logic                      out_window,
  output logic                      out_last,
  output logic [OUT_LANE_WIDTH-1:0] out_data,
  output logic                      busy
);

  localparam int METRIC_BITS  = STATES * METRIC_WIDTH;
  localparam int GAMMA_BITS   = BRANCHES * GAMMA_WIDTH;
  localparam int CHANNEL_BITS = BRANCHES * CHANNEL_WIDTH;
  localparam int PRIOR_BITS   = 3 * PRIOR_WIDTH;

  // Chains are stitched by the scan step
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  logic                  port_reset_n;
  logic                  port_valid;
  logic [LANE_WIDTH-1:0] port_data;
  logic                  port_last;
  logic [LEVEL_BITS-1:0] port_levels;
  logic                  port_room;

  always_ff @(posedge clk) begin
    port_reset_n <= rst_n;
    port_data    <= lane_data;
    port_last    <= lane_last;
    port_levels  <= levels;
  end

  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      port_valid <= 1'b0;
      port_room  <= 1'b0;
    end else begin
      port_valid <= lane_valid;
      port_room  <= llr_room;
    end
  end

  // ---------------------------------------------------------------------------
  // Sequencer and sample banks
  // ---------------------------------------------------------------------------

  logic [1:0]                write_bank;
  logic [POSITION_WIDTH-1:0] write_position;
  logic [POSITION_WIDTH-1:0] read_position;
  logic                      warm_read;
  logic                      forward_read;
  logic                      backward_read;
  logic                      first_read;
  logic                      forward_first;
  logic                      running;
  logic [LANE_WIDTH-1:0]     warm_lane;
  logic [LANE_WIDTH-1:0]     forward_lane;
  logic [LANE_WIDTH-1:0]     backward_lane;
  logic                      backward_tag;

  det_sequencer u_sequencer (
    .clk              (clk),
    .rst_n            (port_reset_n),
    .lane_valid       (port_valid),
    .lane_last        (port_last),
    .llr_room         (port_room),
    .write_bank       (write_bank),
    .write_position   (write_position),
    .read_position    (read_position),
    .warm_read        (warm_read),
    .forward_read     (forward_read),
    .backward_read    (backward_read),
    .first_read       (first_read),
    .forward_first    (forward_first),
    .running          (running),
    .accept_window    (),
    .accept_first     (),
    .first_idle_ahead (),
    .first_room_ahead ()
  );

  det_bank_array u_banks (
    .clk            (clk),
    .write_enable   (port_valid),
    .write_bank     (write_bank),
    .write_position (write_position),
    .write_data     ({port_last, port_data}),
    .read_position  (read_position),
    .warm_read      (warm_read),
    .forward_read   (forward_read),
    .backward_read  (backward_read),
    .warm_lane      (warm_lane),
    .forward_lane   (forward_lane),
    .backward_lane  (backward_lane),
    .backward_last  (backward_tag)
  );

  // ---------------------------------------------------------------------------
  // Stage controls
  // ---------------------------------------------------------------------------
  // Index k of each vector is the value in stage k. The backward tag is read
  // from the bank in stage 1 and the backward valid ends in stage 9, where it
  // is the out_valid port register.

  logic [4:1] warm_valid;
  logic [4:1] warm_load;
  logic [4:1] forward_valid;
  logic [4:1] forward_load;
  logic [4:1] forward_bank;
  logic [9:1] backward_valid;
  logic [4:1] backward_load;
  logic [9:1] backward_bank;
  logic [9:2] backward_last;

  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      warm_valid     <= '0;
      forward_valid  <= '0;
      backward_valid <= '0;
    end else begin
      warm_valid     <= {warm_valid[3:1], warm_read};
      forward_valid  <= {forward_valid[3:1], forward_read};
      backward_valid <= {backward_valid[8:1], backward_read};
    end
  end

  // Store banks follow window parity: P-2 has the parity of P, P-3 the other
  always_ff @(posedge clk) begin
    warm_load     <= {warm_load[3:1], first_read};
    forward_load  <= {forward_load[3:1], first_read & forward_first};
    forward_bank  <= {forward_bank[3:1], write_bank[0]};
    backward_load <= {backward_load[3:1], first_read};
    backward_bank <= {backward_bank[8:1], ~write_bank[0]};
    backward_last <= {backward_last[8:2], backward_tag};
  end

  // Store addresses: every window runs through all 64 positions, so counters
  // that wrap stay aligned with the windows.
  logic [POSITION_WIDTH-1:0] forward_address;
  logic [POSITION_WIDTH-1:0] backward_address;

  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      forward_address  <= '0;
      backward_address <= '1;
      out_position     <= '0;
    end else begin
      if (forward_valid[4]) begin
        forward_address <= forward_address + POSITION_WIDTH'(1);
      end
      if (backward_valid[4]) begin
        backward_address <= backward_address - POSITION_WIDTH'(1);
      end
      if (backward_valid[8]) begin
        out_position <= out_position - POSITION_WIDTH'(1);
      end
    end
  end

  assign out_valid  = backward_valid[9];
  assign out_window = backward_bank[9];
  assign out_last   = backward_last[9];

  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      busy <= 1'b0;
    end else begin
      busy <= running | (|warm_valid) | (|forward_valid) | (|backward_valid);
    end
  end

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------
  // The reset opens every gate so that it reaches the flops behind them.

  logic warm_clock;
  logic forward_clock;
  logic backward_clock;
  logic llr_clock;

  det_clock_gate u_warm_gate (
    .clk         (clk),
    .enable      (~port_reset_n | (|warm_valid)),
    .test_enable (scan_en),
    .gated_clk   (warm_clock)
  );

  det_clock_gate u_forward_gate (
    .clk         (clk),
    .enable      (~port_reset_n | (|forward_valid)),
    .test_enable (scan_en),
    .gated_clk   (forward_clock)
  );

  det_clock_gate u_backward_gate (
    .clk         (clk),
    .enable      (~port_reset_n | (|backward_valid[4:1])),
    .test_enable (scan_en),
    .gated_clk   (backward_clock)
  );

  det_clock_gate u_llr_gate (
    .clk         (clk),
    .enable      (~port_reset_n | (|backward_valid[8:4])),
    .test_enable (scan_en),
    .gated_clk   (llr_clock)
  );

  // ---------------------------------------------------------------------------
  // Warm-up recursion
  // ---------------------------------------------------------------------------

  logic [GAMMA_BITS-1:0]  warm_gamma;
  logic [METRIC_BITS-1:0] warm_metric;

  det_bmu u_warm_bmu (
    .clk     (warm_clock),
    .lane    (warm_lane),
    .levels  (port_levels),
    .gamma   (warm_gamma),
    .channel (),
    .prior   ()
  );

  det_acs #(
    .BACKWARD (1'b1)
  ) u_warm_acs (
    .clk     (warm_clock),
    .enable  (warm_valid[4]),
    .load    (warm_load[4]),
    .start   ('0),
    .gamma   (warm_gamma),
    .metric  (warm_metric),
    .current ()
  );

  // ---------------------------------------------------------------------------
  // Forward recursion and metric store
  // ---------------------------------------------------------------------------

  logic [GAMMA_BITS-1:0]  forward_gamma;
  logic [METRIC_BITS-1:0] forward_current;
  logic [METRIC_BITS-1:0] alpha;

  det_bmu u_forward_bmu (
    .clk     (forward_clock),
    .lane    (forward_lane),
    .levels  (port_levels),
    .gamma   (forward_gamma),
    .channel (),
    .prior   ()
  );

  det_acs #(
    .BACKWARD (1'b0)
  ) u_forward_acs (
    .clk     (forward_clock),
    .enable  (forward_valid[4]),
    .load    (forward_load[4]),
    .start   ('0),
    .gamma   (forward_gamma),
    .metric  (),
    .current (forward_current)
  );

  det_metric_store u_store (
    .clk           (clk),
    .rst_n         (port_reset_n),
    .write_enable  (forward_valid[4]),
    .write_bank    (forward_bank[4]),
    .write_address (forward_address),
    .write_data    (forward_current),
    .read_enable   (backward_valid[4]),
    .read_bank     (backward_bank[4]),
    .read_address  (backward_address),
    .read_data     (alpha)
  );

  // ---------------------------------------------------------------------------
  // Backward recursion and LLR unit
  // ---------------------------------------------------------------------------
  // The last window of a quarter starts from zero, the others from the
  // warm-up result of the period before.

  logic [GAMMA_BITS-1:0]   backward_gamma;
  logic [CHANNEL_BITS-1:0] backward_channel;
  logic [PRIOR_BITS-1:0]   backward_prior;
  logic [METRIC_BITS-1:0]  backward_start;
  logic [METRIC_BITS-1:0]  backward_current;

  det_bmu u_backward_bmu (
    .clk     (backward_clock),
    .lane    (backward_lane),
    .levels  (port_levels),
    .gamma   (backward_gamma),
    .channel (backward_channel),
    .prior   (backward_prior)
  );

  assign backward_start = warm_metric & {METRIC_BITS{~backward_last[4]}};

  det_acs #(
    .BACKWARD (1'b1)
  ) u_backward_acs (
    .clk     (backward_clock),
    .enable  (backward_valid[4]),
    .load    (backward_load[4]),
    .start   (backward_start),
    .gamma   (backward_gamma),
    .metric  (),
    .current (backward_current)
  );

  det_llr u_llr (
    .clk     (llr_clock),
    .beta    (backward_current),
    .channel (backward_channel),
    .prior   (backward_prior),
    .alpha   (alpha),
    .result  (out_data)
  );

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // Checks start at the first logic reset, because the reset synchronizer
  // and the flops behind it power up at random
  logic checking = 1'b0;

  always @(posedge clk) begin
    if (!port_reset_n) begin
      checking <= 1'b1;
    end
  end

  // The store is never read at the word written in the same cycle
  always_ff @(posedge clk) begin
    if (port_reset_n && checking) begin
      assert (!(forward_valid[4] && backward_valid[4] && forward_bank[4] == backward_bank[4] && forward_address == backward_address));
    end
  end

endmodule
