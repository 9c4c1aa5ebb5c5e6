// =============================================================================
// det_config.sv
// Registers, configuration crossing and level table
// =============================================================================

module det_config
  import det_pkg::*;
(
  // AHB-Lite, hclk domain
  input  logic                     hclk,
  input  logic                     hresetn,
  input  logic                     hsel,
  input  logic [11:0]              haddr,
  input  logic [1:0]               htrans,
  input  logic                     hwrite,
  input  logic [2:0]               hsize,
  input  logic [2:0]               hburst,
  input  logic [3:0]               hprot,
  input  logic [31:0]              hwdata,
  input  logic                     hready,
  output logic                     hreadyout,
  output logic                     hresp,
  output logic [31:0]              hrdata,

  // Detector, clk domain
  input  logic                     clk,
  input  logic                     rst_sync_n,
  input  logic                     drained,
  input  logic                     empty,
  input  logic                     sector_done,
  output logic                     pause,
  output logic                     loaded,
  output logic [QUARTER_WIDTH-1:0] quarter,
  output logic [LEVEL_BITS-1:0]    levels
);

  localparam int SECTOR_WIDTH = 16;

  logic                        request;
  logic                        request_sync;
  logic [TAPS*TAP_WIDTH-1:0]   held_taps;
  logic [QUARTER_WIDTH-1:0]    held_quarter;
  logic                        acknowledge;
  logic                        acknowledge_sync;
  logic                        ask;
  logic                        ask_sync;
  logic                        loaded_sync;
  logic                        detector_empty;
  logic                        empty_sync;
  logic [SECTOR_WIDTH-1:0]     sectors_gray;
  logic [SECTOR_WIDTH-1:0]     sectors_gray_sync;

  // ---------------------------------------------------------------------------
  // Register side
  // ---------------------------------------------------------------------------

  // hburst and hprot are accepted and ignored
  det_ahb_slave #(
    .SECTOR_WIDTH (SECTOR_WIDTH)
  ) u_slave (
    .hclk              (hclk),
    .hresetn           (hresetn),
    .hsel              (hsel),
    .haddr             (haddr),
    .htrans            (htrans),
    .hwrite            (hwrite),
    .hsize             (hsize),
    .hwdata            (hwdata),
    .hready            (hready),
    .hreadyout         (hreadyout),
    .hresp             (hresp),
    .hrdata            (hrdata),
    .request           (request),
    .held_taps         (held_taps),
    .held_quarter      (held_quarter),
    .acknowledge_sync  (acknowledge_sync),
    .ask_sync          (ask_sync),
    .loaded_sync       (loaded_sync),
    .empty_sync        (empty_sync),
    .sectors_gray_sync (sectors_gray_sync)
  );

  // ---------------------------------------------------------------------------
  // Crossings
  // ---------------------------------------------------------------------------

  det_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk    (clk),
    .data   (request),
    .synced (request_sync)
  );

  det_sync #(
    .WIDTH (4)
  ) u_status_sync (
    .clk    (hclk),
    .data   ({acknowledge, ask, loaded, detector_empty}),
    .synced ({acknowledge_sync, ask_sync, loaded_sync, empty_sync})
  );

  det_sync #(
    .WIDTH (SECTOR_WIDTH)
  ) u_sectors_sync (
    .clk    (hclk),
    .data   (sectors_gray),
    .synced (sectors_gray_sync)
  );

  // ---------------------------------------------------------------------------
  // Detector side
  // ---------------------------------------------------------------------------

  det_config_load u_load (
    .clk            (clk),
    .rst_sync_n     (rst_sync_n),
    .request_sync   (request_sync),
    .held_taps      (held_taps),
    .held_quarter   (held_quarter),
    .acknowledge    (acknowledge),
    .ask            (ask),
    .drained        (drained),
    .empty          (empty),
    .pause          (pause),
    .loaded         (loaded),
    .detector_empty (detector_empty),
    .quarter        (quarter),
    .levels         (levels)
  );

  det_gray_counter #(
    .WIDTH (SECTOR_WIDTH)
  ) u_sectors (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .increment  (sector_done),
    .gray       (sectors_gray)
  );

endmodule
