// =============================================================================
// xcheck.sv
// Four-state reset and traffic bench of det_top
// =============================================================================

`timescale 1ns/1ps

module xcheck_tb;

  import det_pkg::*;

  localparam real CLK_PERIOD   = 1.176;
  localparam real HCLK_PERIOD  = 2.5;
  localparam real HCLK_PHASE   = 0.37;
  localparam int  MAX_SEGMENTS = 8;
  localparam int  MAX_BEATS    = 16384;
  localparam int  WATCHDOG_NS  = 60000;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------
  logic                            clk = 1'b0;
  logic                            hclk = 1'b0;
  logic                            rst_n = 1'b0;
  logic                            hresetn = 1'b0;
  logic                            smp_valid = 1'b0;
  logic                            smp_ready;
  logic [LANES*LANE_WIDTH-1:0]     smp_data = '0;
  logic                            llr_valid;
  logic                            llr_ready = 1'b1;
  logic [LANES*OUT_LANE_WIDTH-1:0] llr_data;
  logic                            hsel = 1'b0;
  logic [11:0]                     haddr = '0;
  logic [1:0]                      htrans = '0;
  logic                            hwrite = 1'b0;
  logic [2:0]                      hsize = 3'd2;
  logic [31:0]                     hwdata = '0;
  logic                            hreadyout;
  logic                            hresp;
  logic [31:0]                     hrdata;
  logic [CHAINS-1:0]               scan_out;

  initial forever #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(HCLK_PHASE);
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  det_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .smp_valid (smp_valid),
    .smp_ready (smp_ready),
    .smp_data  (smp_data),
    .llr_valid (llr_valid),
    .llr_ready (llr_ready),
    .llr_data  (llr_data),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hburst    (3'd0),
    .hprot     (4'd0),
    .hwdata    (hwdata),
    .hready    (hreadyout),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   ('0),
    .scan_out  (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Unknown values
  // ---------------------------------------------------------------------------
  // Checked on the falling edge of each signal's clock from the end of that
  // clock's reset on. Data registers without reset (the held copy, the
  // banks, the pipelines) are left out; what they feed is checked.
  int  unknowns = 0;
  int  checks   = 0;
  bit  clk_armed = 1'b0;
  bit  hclk_armed = 1'b0;

  // Reduction rather than $isunknown, which this Icarus gets wrong on a
  // 108-bit array word with a variable index
  function automatic bit unknown(input logic [127:0] value);
    return (^value) === 1'bx;
  endfunction

  task automatic report(input string name, input string value);
    unknowns++;
    if (unknowns <= 20) begin
      $display("FAIL xcheck: %s is %s at %0.3f ns", name, value, $realtime);
    end
  endtask

`define XCHECK(signal) \
    checks++; \
    if (unknown(signal)) report(`"signal`", $sformatf("%b", signal));

`define XCHECK_ENGINE(engine) \
    `XCHECK(dut.engine.port_reset_n) \
    `XCHECK(dut.engine.port_valid) \
    `XCHECK(dut.engine.port_room) \
    `XCHECK(dut.engine.warm_valid) \
    `XCHECK(dut.engine.forward_valid) \
    `XCHECK(dut.engine.backward_valid) \
    `XCHECK(dut.engine.busy) \
    `XCHECK(dut.engine.out_valid) \
    `XCHECK(dut.engine.u_sequencer.running) \
    `XCHECK(dut.engine.u_sequencer.phase) \
    `XCHECK(dut.engine.u_sequencer.write_count) \
    `XCHECK(dut.engine.u_sequencer.window) \
    `XCHECK(dut.engine.u_sequencer.in_sector) \
    `XCHECK(dut.engine.u_sequencer.slot_valid) \
    `XCHECK(dut.engine.u_sequencer.slot_last)

  always @(negedge clk) begin
    if (clk_armed) begin
      // Ports
      `XCHECK(smp_ready)
      `XCHECK(llr_valid)
      if (llr_valid === 1'b0) begin
        `XCHECK(llr_data)
      end

      // Reset and configuration
      `XCHECK(dut.reset_n)
      `XCHECK(dut.u_config.pause)
      `XCHECK(dut.u_config.loaded)
      `XCHECK(dut.u_config.acknowledge)
      `XCHECK(dut.u_config.ask)
      `XCHECK(dut.u_config.request_sync)
      `XCHECK(dut.u_config.detector_empty)

      // Input stage
      `XCHECK(dut.u_input_stage.ready)
      `XCHECK(dut.u_input_stage.skid_valid)
      `XCHECK(dut.u_input_stage.lane_valid)
      `XCHECK(dut.u_input_stage.lane_last & dut.u_input_stage.lane_valid)
      `XCHECK(dut.u_input_stage.grid_parity)
      `XCHECK(dut.u_input_stage.idle)
      `XCHECK(dut.u_input_stage.drained)
      `XCHECK(dut.u_input_stage.beat_position)
      `XCHECK(dut.u_input_stage.beat_window)
      `XCHECK(dut.u_input_stage.u_grid.running)
      `XCHECK(dut.u_input_stage.u_grid.phase)
      `XCHECK(dut.u_input_stage.u_grid.write_count)
      `XCHECK(dut.u_input_stage.u_grid.window)
      `XCHECK(dut.u_input_stage.u_grid.in_sector)
      `XCHECK(dut.u_input_stage.u_grid.slot_valid)
      `XCHECK(dut.u_input_stage.u_grid.slot_last)

      // Engines
      `XCHECK_ENGINE(u_engine0)
      `XCHECK_ENGINE(u_engine1)
      `XCHECK_ENGINE(u_engine2)
      `XCHECK_ENGINE(u_engine3)
      `XCHECK(dut.llr_room)

      // Reorder and output
      `XCHECK(dut.u_reorder.full)
      `XCHECK(dut.u_reorder.reading)
      `XCHECK(dut.u_reorder.read_position)
      `XCHECK(dut.u_reorder.take)
      `XCHECK(dut.u_reorder.arrive_valid)
      `XCHECK(dut.u_reorder.owed)
      `XCHECK(dut.u_reorder.pending)
      `XCHECK(dut.u_output_stage.valid)
      `XCHECK(dut.u_output_stage.occupancy)
      `XCHECK(dut.u_output_stage.count)
      `XCHECK(dut.u_output_stage.write_pointer)
      `XCHECK(dut.u_output_stage.read_pointer)
      `XCHECK(dut.u_output_stage.space)
      `XCHECK(dut.u_output_stage.room_next)
      `XCHECK(dut.u_output_stage.sector_done)
      `XCHECK(dut.u_output_stage.occupied)
    end
  end

  always @(negedge hclk) begin
    if (hclk_armed) begin
      `XCHECK(hreadyout)
      `XCHECK(hresp)
      `XCHECK(dut.u_config.u_slave.request)
      `XCHECK(dut.u_config.u_slave.pending)
      `XCHECK(dut.u_config.u_slave.idle_count)
      `XCHECK(dut.u_config.u_slave.phase_error)
      `XCHECK(dut.u_config.u_slave.read_select)
      `XCHECK(dut.u_config.u_slave.write_control)
      `XCHECK(dut.u_config.u_slave.write_target)
      `XCHECK(dut.u_config.u_slave.write_quarter)
      `XCHECK(dut.u_config.u_slave.error_second)
      `XCHECK(dut.u_config.u_slave.acknowledge_sync)
      `XCHECK(dut.u_config.u_slave.ask_sync)
      `XCHECK(dut.u_config.u_slave.loaded_sync)
      `XCHECK(dut.u_config.u_slave.empty_sync)
    end
  end

  // ---------------------------------------------------------------------------
  // AHB-Lite master
  // ---------------------------------------------------------------------------
  // Address phase driven after a falling edge, data phase in the next cycle
  task automatic ahb_transfer(input bit write, input logic [11:0] address,
                              input logic [31:0] data, output logic [31:0] read_data,
                              output bit error);
    @(negedge hclk);
    hsel   = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr  = address;
    hsize  = 3'd2;
    @(posedge hclk);
    while (hreadyout !== 1'b1) @(posedge hclk);
    @(negedge hclk);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = data;
    @(posedge hclk);
    error = (hresp !== 1'b0);
    while (hreadyout !== 1'b1) @(posedge hclk);
    read_data = hrdata;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit          error;
    ahb_transfer(1'b1, address, data, unused, error);
    if (error) begin
      $display("FAIL xcheck: write of %h to %h answered ERROR", data, address);
      unknowns++;
    end
  endtask

  // Waits for STATUS to show a loaded configuration and no request
  task automatic wait_loaded();
    logic [31:0] status;
    bit          error;
    for (int poll = 0; poll < 200; poll++) begin
      ahb_transfer(1'b0, 12'h008, '0, status, error);
      if (!error && status[1:0] === 2'b10) return;
    end
    $display("FAIL xcheck: no configuration load, STATUS %b", status);
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Traffic
  // ---------------------------------------------------------------------------
  logic [63:0]                     segments [0:MAX_SEGMENTS-1];
  logic [31:0]                     count [0:0];
  logic [LANES*LANE_WIDTH-1:0]     beats_in [0:MAX_BEATS-1];
  logic [LANES*OUT_LANE_WIDTH-1:0] beats_out [0:MAX_BEATS-1];
  string                           cases;
  int                              beats = 0;
  int                              sent = 0;
  int                              received = 0;
  int                              mismatches = 0;
  bit                              traffic = 1'b0;

  always @(posedge clk) begin
    if (smp_valid === 1'b1 && smp_ready === 1'b1) begin
      sent <= sent + 1;
    end
    if (llr_valid === 1'b1 && llr_ready === 1'b1) begin
      if (received >= beats) begin
        mismatches++;
        $display("FAIL xcheck: LLR beat %0d is more than the %0d sent", received, beats);
      end else if (llr_data !== beats_out[received]) begin
        mismatches++;
        if (mismatches <= 5) begin
          $display("FAIL xcheck: LLR beat %0d is %h, expected %h", received, llr_data, beats_out[received]);
        end
      end
      received <= received + 1;
    end
  end

  // Sample beats are presented after each falling edge, up to the end of
  // the segment in progress
  always @(negedge clk) begin
    smp_valid <= traffic && sent < beats;
    smp_data  <= (traffic && sent < beats) ? beats_in[sent] : '0;
  end

  initial begin
    logic [31:0] taps;
    logic [7:0]  quarter;
    int          sectors;
    int          segment_count;
    int          total;
    bit          timed_out;

    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases/quarters";
    end
    for (int segment = 0; segment < MAX_SEGMENTS; segment++) begin
      segments[segment] = 'x;
    end
    count[0] = 'x;
    $readmemh({cases, "/segments.hex"}, segments);
    $readmemh({cases, "/count.hex"}, count);
    $readmemh({cases, "/input.hex"}, beats_in);
    $readmemh({cases, "/expect.hex"}, beats_out);

    // Every segment of the case, which must add up to its beat count
    segment_count = 0;
    total         = 0;
    sectors       = 0;
    while (segment_count < MAX_SEGMENTS && !unknown(segments[segment_count])) begin
      total   += 64 * (segments[segment_count][39:32] + 1) * segments[segment_count][63:48];
      sectors += segments[segment_count][63:48];
      segment_count++;
    end
    if (segment_count == 0 || unknown(count[0]) || total != count[0] || total > MAX_BEATS ||
        unknown(beats_in[total - 1]) || unknown(beats_out[total - 1])) begin
      $display("FAIL xcheck: cannot read %s (%0d segments, %0d beats, count %0d, at most %0d)",
               cases, segment_count, total, count[0], MAX_BEATS);
      $finish;
    end

    // Both resets from the start, each for several cycles of its clock, and
    // hresetn released just after a rising edge of hclk
    repeat (8) @(posedge clk);
    #(CLK_PERIOD / 3) rst_n = 1'b1;
    clk_armed = 1'b1;
    $display("xcheck: rst_n released at %0.0f ps", $realtime * 1000);
    @(posedge hclk);
    #0.1 hresetn = 1'b1;
    hclk_armed = 1'b1;
    $display("xcheck: hresetn released at %0.0f ps", $realtime * 1000);
    wait_loaded();

    // Each segment is applied once the LLRs of the one before have all left
    timed_out = 1'b0;
    for (int segment = 0; segment < segment_count && !timed_out; segment++) begin
      taps    = segments[segment][31:0];
      quarter = segments[segment][39:32];
      ahb_write(12'h010, taps);
      ahb_write(12'h014, {24'h0, quarter});
      ahb_write(12'h004, 32'h1);
      wait_loaded();
      beats   = beats + 64 * (quarter + 1) * segments[segment][63:48];
      traffic = 1'b1;
      fork
        wait (received == beats);
        #(WATCHDOG_NS * 1.0);
      join_any
      disable fork;
      if (received != beats) begin
        $display("FAIL xcheck: %0d of %0d LLR beats after %0d ns in segment %0d",
                 received, beats, WATCHDOG_NS, segment);
        timed_out = 1'b1;
      end
    end
    repeat (20) @(posedge clk);

    $display("xcheck: %0d beats in, %0d LLR beats out, %0d value checks after reset",
             sent, received, checks);
    if (unknowns || mismatches || received != total) begin
      $display("FAIL xcheck: %0d unknown values, %0d wrong LLR beats, %0d of %0d LLR beats",
               unknowns, mismatches, received, total);
    end else begin
      $display("XCHECK PASS: no control output or state unknown from the end of reset through %0d sectors in %0d segments",
               sectors, segment_count);
    end
    $finish;
  end

endmodule
