// =============================================================================
// det_top.sv
// Rinkite-DET detector top level
// =============================================================================

module det_top
  import det_pkg::*;
(
  // Detector
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            smp_valid,
  output logic                            smp_ready,
  input  logic [LANES*LANE_WIDTH-1:0]     smp_data,
  output logic                            llr_valid,
  input  logic                            llr_ready,
  output logic [LANES*OUT_LANE_WIDTH-1:0] llr_data,

  // AHB-Lite slave
  input  logic                            hclk,
  input  logic                            hresetn,
  input  logic                            hsel,
  input  logic [11:0]                     haddr,
  input  logic [1:0]                      htrans,
  input  logic                            hwrite,
  input  logic [2:0]                      hsize,
  input  logic [2:0]                      hburst,
  input  logic [3:0]                      hprot,
  input  logic [31:0]                     hwdata,
  input  logic                            hready,
  output logic                            hreadyout,
  output logic                            hresp,
  output logic [31:0]                     hrdata,

  // Test
  input  logic                            test_mode,
  input  logic                            scan_en,
  input  logic [CHAINS-1:0]               scan_in,
  output logic [CHAINS-1:0]               scan_out
);

  // ---------------------------------------------------------------------------
  // Reset and configuration
  // ---------------------------------------------------------------------------

  logic                     reset_n;
  logic                     sample_reset_n;
  logic                     port_reset_n;
  logic                     drained;
  logic                     empty;
  logic                     sector_done;
  logic                     pause;
  logic                     loaded;
  logic [QUARTER_WIDTH-1:0] quarter;
  logic [LEVEL_BITS-1:0]    levels;

  // The sample port gate is stage 2 of the synchronizer and the logic reset
  // stage 4. The LLR port gate has its own synchronizer beside the LLR pins.
  det_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (sample_reset_n),
    .rst_logic_n (reset_n)
  );

  det_reset_sync u_port_reset_sync (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (port_reset_n),
    .rst_logic_n ()
  );

  det_config u_config (
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hburst      (hburst),
    .hprot       (hprot),
    .hwdata      (hwdata),
    .hready      (hready),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .hrdata      (hrdata),
    .clk         (clk),
    .rst_sync_n  (reset_n),
    .drained     (drained),
    .empty       (empty),
    .sector_done (sector_done),
    .pause       (pause),
    .loaded      (loaded),
    .quarter     (quarter),
    .levels      (levels)
  );

  // ---------------------------------------------------------------------------
  // Input stage
  // ---------------------------------------------------------------------------

  logic                          room_next;
  logic [LANES-1:0]              llr_room;
  logic [LANES-1:0]              engine_busy;
  logic [LANES-1:0]              lane_valid;
  logic [LANES-1:0]              lane_last;
  logic [LANES*LANE_WIDTH-1:0]   lane_data;
  logic                          grid_parity;
  logic                          input_idle;

  det_input_stage u_input_stage (
    .clk          (clk),
    .rst_n        (reset_n),
    .port_reset_n (sample_reset_n),
    .smp_valid    (smp_valid),
    .smp_ready    (smp_ready),
    .smp_data     (smp_data),
    .loaded       (loaded),
    .pause        (pause),
    .quarter      (quarter),
    .llr_room     (llr_room[0]),
    .room_next    (room_next),
    .engines_busy (|engine_busy),
    .lane_valid   (lane_valid),
    .lane_last    (lane_last),
    .lane_data    (lane_data),
    .grid_parity  (grid_parity),
    .idle         (input_idle),
    .drained      (drained)
  );

  // Level table copies, one per engine row; the keep attributes stop
  // synthesis from merging them.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_levels
    (* keep *)
    logic [LEVEL_BITS-1:0] copy;

    (* keep *)
    always_ff @(posedge clk) begin
      copy <= levels;
    end
  end

  // ---------------------------------------------------------------------------
  // Engines
  // ---------------------------------------------------------------------------

  logic [LANES-1:0]                out_valid;
  logic [LANES*POSITION_WIDTH-1:0] out_position;
  logic [LANES-1:0]                out_window;
  logic [LANES-1:0]                out_last;
  logic [LANES*OUT_LANE_WIDTH-1:0] out_data;

  det_engine u_engine0 (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[0*ENGINE_CHAINS +: ENGINE_CHAINS]),
    .scan_out     (scan_out[0*ENGINE_CHAINS +: ENGINE_CHAINS]),
    .lane_valid   (lane_valid[0]),
    .lane_data    (lane_data[0*LANE_WIDTH +: LANE_WIDTH]),
    .lane_last    (lane_last[0]),
    .levels       (g_levels[0].copy),
    .llr_room     (llr_room[0]),
    .out_valid    (out_valid[0]),
    .out_position (out_position[0*POSITION_WIDTH +: POSITION_WIDTH]),
    .out_window   (out_window[0]),
    .out_last     (out_last[0]),
    .out_data     (out_data[0*OUT_LANE_WIDTH +: OUT_LANE_WIDTH]),
    .busy         (engine_busy[0])
  );

  det_engine u_engine1 (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[1*ENGINE_CHAINS +: ENGINE_CHAINS]),
    .scan_out     (scan_out[1*ENGINE_CHAINS +: ENGINE_CHAINS]),
    .lane_valid   (lane_valid[1]),
    .lane_data    (lane_data[1*LANE_WIDTH +: LANE_WIDTH]),
    .lane_last    (lane_last[1]),
    .levels       (g_levels[1].copy),
    .llr_room     (llr_room[1]),
    .out_valid    (out_valid[1]),
    .out_position (out_position[1*POSITION_WIDTH +: POSITION_WIDTH]),
    .out_window   (out_window[1]),
    .out_last     (out_last[1]),
    .out_data     (out_data[1*OUT_LANE_WIDTH +: OUT_LANE_WIDTH]),
    .busy         (engine_busy[1])
  );

  det_engine u_engine2 (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[2*ENGINE_CHAINS +: ENGINE_CHAINS]),
    .scan_out     (scan_out[2*ENGINE_CHAINS +: ENGINE_CHAINS]),
    .lane_valid   (lane_valid[2]),
    .lane_data    (lane_data[2*LANE_WIDTH +: LANE_WIDTH]),
    .lane_last    (lane_last[2]),
    .levels       (g_levels[2].copy),
    .llr_room     (llr_room[2]),
    .out_valid    (out_valid[2]),
    .out_position (out_position[2*POSITION_WIDTH +: POSITION_WIDTH]),
    .out_window   (out_window[2]),
    .out_last     (out_last[2]),
    .out_data     (out_data[2*OUT_LANE_WIDTH +: OUT_LANE_WIDTH]),
    .busy         (engine_busy[2])
  );

  det_engine u_engine3 (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3*ENGINE_CHAINS +: ENGINE_CHAINS]),
    .scan_out     (scan_out[3*ENGINE_CHAINS +: ENGINE_CHAINS]),
    .lane_valid   (lane_valid[3]),
    .lane_data    (lane_data[3*LANE_WIDTH +: LANE_WIDTH]),
    .lane_last    (lane_last[3]),
    .levels       (g_levels[3].copy),
    .llr_room     (llr_room[3]),
    .out_valid    (out_valid[3]),
    .out_position (out_position[3*POSITION_WIDTH +: POSITION_WIDTH]),
    .out_window   (out_window[3]),
    .out_last     (out_last[3]),
    .out_data     (out_data[3*OUT_LANE_WIDTH +: OUT_LANE_WIDTH]),
    .busy         (engine_busy[3])
  );

  // The top's own chains, clk and hclk, are stitched by the scan step
  assign scan_out[CHAINS-1:LANES*ENGINE_CHAINS] = '0;

  // ---------------------------------------------------------------------------
  // Reorder and output
  // ---------------------------------------------------------------------------

  logic                            output_clock;
  logic                            space;
  logic                            read_take;
  logic                            arrive_valid;
  logic [LANES*OUT_LANE_WIDTH-1:0] arrive_data;
  logic                            arrive_last;
  logic [POSITION_WIDTH:0]         owed;
  logic                            reorder_pending;
  logic                            output_occupied;

  // The reset opens the gate so that it reaches the flops behind it
  det_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (~reset_n | out_valid[0] | reorder_pending | output_occupied),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  det_reorder u_reorder (
    .clk            (clk),
    .gated_clk      (output_clock),
    .rst_n          (reset_n),
    .write_valid    (out_valid),
    .write_position (out_position),
    .write_window   (out_window),
    .write_last     (out_last),
    .write_data     (out_data),
    .space          (space),
    .take           (read_take),
    .arrive_valid   (arrive_valid),
    .arrive_data    (arrive_data),
    .arrive_last    (arrive_last),
    .room_bank      (grid_parity),
    .owed           (owed),
    .pending        (reorder_pending)
  );

  det_output_stage u_output_stage (
    .clk          (clk),
    .gated_clk    (output_clock),
    .rst_n        (reset_n),
    .port_reset_n (port_reset_n),
    .take         (read_take),
    .arrive_valid (arrive_valid),
    .arrive_data  (arrive_data),
    .arrive_last  (arrive_last),
    .owed         (owed),
    .space        (space),
    .room_next    (room_next),
    .llr_room     (llr_room),
    .llr_valid    (llr_valid),
    .llr_ready    (llr_ready),
    .llr_data     (llr_data),
    .sector_done  (sector_done),
    .occupied     (output_occupied)
  );

  assign empty = input_idle & ~(|engine_busy) & ~reorder_pending & ~output_occupied;

endmodule
