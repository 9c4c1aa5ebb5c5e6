// =============================================================================
// det_ahb_slave.sv
// AHB-Lite registers and configuration request
// =============================================================================

module det_ahb_slave
  import det_pkg::*;
#(
  parameter int SECTOR_WIDTH = 16
) (
  // AHB-Lite
  input  logic                        hclk,
  input  logic                        hresetn,
  input  logic                        hsel,
  input  logic [11:0]                 haddr,
  input  logic [1:0]                  htrans,
  input  logic                        hwrite,
  input  logic [2:0]                  hsize,
  input  logic [31:0]                 hwdata,
  input  logic                        hready,
  output logic                        hreadyout,
  output logic                        hresp,
  output logic [31:0]                 hrdata,

  // Configuration handshake and held copy
  output logic                        request,
  output logic [TAPS*TAP_WIDTH-1:0]   held_taps,
  output logic [QUARTER_WIDTH-1:0]    held_quarter,
  input  logic                        acknowledge_sync,
  input  logic                        ask_sync,

  // Detector status
  input  logic                        loaded_sync,
  input  logic                        empty_sync,
  input  logic [SECTOR_WIDTH-1:0]     sectors_gray_sync
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam int ID      = 0;
  localparam int CONTROL = 1;
  localparam int STATUS  = 2;
  localparam int TARGET  = 3;
  localparam int QUARTER = 4;
  localparam int SECTORS = 5;
  localparam int COUNT   = 6;

  localparam logic [9:0]               ID_WORD       = 10'h000;
  localparam logic [9:0]               CONTROL_WORD  = 10'h001;
  localparam logic [9:0]               STATUS_WORD   = 10'h002;
  localparam logic [9:0]               TARGET_WORD   = 10'h004;
  localparam logic [9:0]               QUARTER_WORD  = 10'h005;
  localparam logic [9:0]               SECTORS_WORD  = 10'h008;

  localparam logic [31:0]              ID_VALUE      = 32'h5244_4554;
  localparam logic [2:0]               SIZE_WORD     = 3'b010;

  localparam int                       FIELD_PITCH   = 8;
  localparam logic [4*TAP_WIDTH-1:0]   TAP_RESET     = {6'd4, 6'd12, 6'd12, 6'd4};
  localparam logic [QUARTER_WIDTH-1:0] QUARTER_RESET = 8'd63;

  // Eight idle cycles before a request rises, so that a request cut short by
  // a reset of either side has left the detector's synchronizer and any late
  // acknowledge of it is seen first.
  localparam int                       GUARD_WIDTH   = 3;
  localparam logic [GUARD_WIDTH-1:0]   GUARD_LAST    = '1;

  // ---------------------------------------------------------------------------
  // Address phase
  // ---------------------------------------------------------------------------

  logic             transfer;
  logic             word_access;
  logic [COUNT-1:0] hit;
  logic             read_only;
  logic             address_error;
  logic             accepted;

  assign transfer    = hsel & hready & htrans[1];
  assign word_access = (hsize == SIZE_WORD) & (haddr[1:0] == 2'b00);

  assign hit[ID]      = haddr[11:2] == ID_WORD;
  assign hit[CONTROL] = haddr[11:2] == CONTROL_WORD;
  assign hit[STATUS]  = haddr[11:2] == STATUS_WORD;
  assign hit[TARGET]  = haddr[11:2] == TARGET_WORD;
  assign hit[QUARTER] = haddr[11:2] == QUARTER_WORD;
  assign hit[SECTORS] = haddr[11:2] == SECTORS_WORD;

  assign read_only     = hit[ID] | hit[STATUS] | hit[SECTORS];
  assign address_error = ~word_access | ~(|hit) | (hwrite & read_only);
  assign accepted      = transfer & ~address_error;

  // Data phase state
  logic             phase_error;
  logic [COUNT-1:0] read_select;
  logic             write_control;
  logic             write_target;
  logic             write_quarter;
  logic             error_second;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      phase_error   <= 1'b0;
      read_select   <= '0;
      write_control <= 1'b0;
      write_target  <= 1'b0;
      write_quarter <= 1'b0;
    end else begin
      phase_error   <= transfer & address_error;
      read_select   <= {COUNT{accepted & ~hwrite}} & hit;
      write_control <= accepted & hwrite & hit[CONTROL];
      write_target  <= accepted & hwrite & hit[TARGET];
      write_quarter <= accepted & hwrite & hit[QUARTER];
    end
  end

  // ---------------------------------------------------------------------------
  // Data phase and response
  // ---------------------------------------------------------------------------

  logic request_busy;
  logic taken;
  logic refused;
  logic error_first;
  logic commit_target;
  logic commit_quarter;
  logic apply;
  logic pending;

  // A load that the detector asks for counts as a request from the moment
  // the ask is seen, so the registers stay frozen through the guard.
  assign request_busy = request | taken | acknowledge_sync | pending | ask_sync;

  // Configuration writes are refused on the request state of the data phase
  // itself, so no write can land after the held copy has been taken.
  assign refused     = (write_control | write_target | write_quarter) & request_busy;
  assign error_first = phase_error | refused;

  assign hreadyout = ~error_first;
  assign hresp     = error_first | error_second;

  always_ff @(posedge hclk) begin
    error_second <= hresetn & error_first;
  end

  assign commit_target  = write_target & ~request_busy;
  assign commit_quarter = write_quarter & ~request_busy;
  assign apply          = write_control & ~request_busy & hwdata[0];

  // ---------------------------------------------------------------------------
  // Configuration registers
  // ---------------------------------------------------------------------------

  logic [TAPS*TAP_WIDTH-1:0] taps;
  logic [TAPS*TAP_WIDTH-1:0] taps_written;
  logic [TAPS*TAP_WIDTH-1:0] taps_next;
  logic [QUARTER_WIDTH-1:0]  quarter;
  logic [QUARTER_WIDTH-1:0]  quarter_next;

  for (genvar j = 0; j < TAPS; j++) begin : g_tap
    assign taps_written[j*TAP_WIDTH +: TAP_WIDTH] = hwdata[j*FIELD_PITCH +: TAP_WIDTH];
  end

  assign taps_next    = commit_target ? taps_written : taps;
  assign quarter_next = commit_quarter ? hwdata[QUARTER_WIDTH-1:0] : quarter;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      taps    <= TAP_RESET[TAPS*TAP_WIDTH-1:0];
      quarter <= QUARTER_RESET;
    end else begin
      taps    <= taps_next;
      quarter <= quarter_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Request and held copy
  // ---------------------------------------------------------------------------

  logic                   idle;
  logic                   take;
  logic                   request_next;
  logic [GUARD_WIDTH-1:0] idle_count;

  // hresetn may fall at any time, so it reaches neither the held copy's
  // enable nor, at the edge that writes the held copy, the request. The held
  // copy is written one edge before the request rises, and the request rises
  // only if hresetn was high at both edges. A reset at either edge leaves a
  // whole held copy and at most a request cut short.
  assign idle         = ~request & ~taken & ~acknowledge_sync;
  assign take         = idle & (idle_count == GUARD_LAST) & (pending | apply | ask_sync);
  assign request_next = hresetn & (taken | (request & ~acknowledge_sync));

  always_ff @(posedge hclk) begin
    if (!hresetn || !idle) begin
      idle_count <= '0;
    end else if (idle_count != GUARD_LAST) begin
      idle_count <= idle_count + 1'b1;
    end
  end

  // An apply during the guard waits in pending and already reads as REQUEST
  always_ff @(posedge hclk) begin
    taken   <= hresetn & take;
    request <= request_next;
    pending <= hresetn & ~take & (pending | apply);
  end

  // The held copy has no reset and changes only one edge before the request
  // rises. No write can complete at that edge, since REQUEST is already high
  // for an ask or a pending apply, and an apply writes neither register.
  always_ff @(posedge hclk) begin
    if (take) begin
      held_taps    <= taps;
      held_quarter <= quarter;
    end
  end

  // Held copy never written as the request rises or while it is high
  always_ff @(posedge hclk) begin
    assert (!(take && (request || request_next)));
  end

  // ---------------------------------------------------------------------------
  // Sector count
  // ---------------------------------------------------------------------------

  logic [SECTOR_WIDTH-1:0] sectors_binary;
  logic [SECTOR_WIDTH-1:0] sectors;

  always_comb begin
    sectors_binary[SECTOR_WIDTH-1] = sectors_gray_sync[SECTOR_WIDTH-1];
    for (int i = SECTOR_WIDTH - 2; i >= 0; i--) begin
      sectors_binary[i] = sectors_binary[i+1] ^ sectors_gray_sync[i];
    end
  end

  // Registered to keep the XOR chain out of the read path
  always_ff @(posedge hclk) begin
    sectors <= sectors_binary;
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  logic [31:0] control_value;
  logic [31:0] status_value;
  logic [31:0] target_value;
  logic [31:0] quarter_value;
  logic [31:0] sectors_value;

  assign control_value = 32'(request_busy);
  assign status_value  = 32'({empty_sync, loaded_sync, request_busy});
  assign quarter_value = 32'(quarter);
  assign sectors_value = 32'(sectors);

  always_comb begin
    target_value = '0;
    for (int j = 0; j < TAPS; j++) begin
      target_value[j*FIELD_PITCH +: TAP_WIDTH] = taps[j*TAP_WIDTH +: TAP_WIDTH];
    end
  end

  assign hrdata = ({32{read_select[ID]}}      & ID_VALUE)
                | ({32{read_select[CONTROL]}} & control_value)
                | ({32{read_select[STATUS]}}  & status_value)
                | ({32{read_select[TARGET]}}  & target_value)
                | ({32{read_select[QUARTER]}} & quarter_value)
                | ({32{read_select[SECTORS]}} & sectors_value);

endmodule
