// =============================================================================
// scan_shift.sv
// Shift bench for every scan chain of one level
// =============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  // ---------------------------------------------------------------------------
  // Clocks and stimulus
  // ---------------------------------------------------------------------------
  // Both domains shift at 100 MHz, the second a quarter period late, since
  // the clocks are asynchronous in operation.
  localparam real PERIOD = 10.0;
  localparam int  WALK   = MAX_LENGTH + 32;
  localparam int  STREAM = 2 * MAX_LENGTH + 256;
  localparam int  SPAN   = 256;

  logic [1:0]        domain_clock = '0;
  logic [CHAINS-1:0] domain_in [2];
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  bit sent [CHAINS][STREAM];
  bit seen [CHAINS][STREAM];
  int cycles [2];

  initial begin
    forever #(PERIOD / 2) domain_clock[0] = ~domain_clock[0];
  end

  initial begin
    #(PERIOD / 4);
    forever #(PERIOD / 2) domain_clock[1] = ~domain_clock[1];
  end

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_in
    assign scan_in[chain] = domain_in[DOMAIN[chain]][chain];
  end

  `include "dut.svh"

  // A walking one, then xorshift bits seeded per chain
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] state;
      state = 32'h9E37_79B9 ^ (chain * 32'h0101_0101 + 1);
      for (int cycle = 0; cycle < STREAM; cycle++) begin
        if (cycle < WALK) begin
          sent[chain][cycle] = (cycle == 16);
        end else begin
          state ^= state << 13;
          state ^= state >> 17;
          state ^= state << 5;
          sent[chain][cycle] = state[0];
        end
      end
    end
  end

  // Each domain samples its scan outputs and drives its scan inputs on the
  // falling edge, so a bit driven before rising edge n leaves a chain of L
  // flops before rising edge n + L.
  for (genvar domain = 0; domain < 2; domain++) begin : g_domain
    initial begin
      domain_in[domain] = '0;
      cycles[domain] = 0;
    end

    always @(negedge domain_clock[domain]) begin
      if (cycles[domain] < STREAM) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (DOMAIN[chain] == domain) begin
            seen[chain][cycles[domain]] = (scan_out[chain] === 1'b1);
            domain_in[domain][chain] <= sent[chain][cycles[domain]];
          end
        end
      end
      cycles[domain] <= cycles[domain] + 1;
    end
  end

  // ---------------------------------------------------------------------------
  // Verdict
  // ---------------------------------------------------------------------------
  // The delay is searched, not assumed: the smallest shift at which the
  // whole stream after it matches the input, as is or inverted.
  function automatic int measured_delay(int chain, output bit inverted);
    for (int delay = 1; delay <= STREAM - SPAN; delay++) begin
      bit polarity;
      bit matched;
      polarity = seen[chain][delay] ^ sent[chain][0];
      matched  = 1'b1;
      for (int cycle = delay; cycle < STREAM; cycle++) begin
        if ((seen[chain][cycle] ^ polarity) != sent[chain][cycle - delay]) begin
          matched = 1'b0;
          break;
        end
      end
      if (matched) begin
        inverted = polarity;
        return delay;
      end
    end
    inverted = 1'b0;
    return -1;
  endfunction

  initial begin
    int failures;
    failures = 0;
    wait (cycles[0] > STREAM && cycles[1] > STREAM);
    $display("scan_shift: %s, %0d chains, %0d bits a chain (walking one, then pseudo-random)",
             DESIGN, CHAINS, STREAM);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int  delay;
      bit  inverted;
      bit  passed;
      delay  = measured_delay(chain, inverted);
      passed = (delay == LENGTH[chain]) && (inverted == INVERTED[chain]);
      if (!passed) begin
        failures++;
      end
      if (delay < 0) begin
        $display("%s chain %2d scan_in[%0d] to scan_out[%0d] on %-4s  length %4d  no shifted copy of the input seen",
                 passed ? "PASS" : "FAIL", chain, chain, chain, CLOCK_NAME[DOMAIN[chain]], LENGTH[chain]);
      end else begin
        $display("%s chain %2d scan_in[%0d] to scan_out[%0d] on %-4s  length %4d  out after %4d cycles, %s (expected %s)",
                 passed ? "PASS" : "FAIL", chain, chain, chain, CLOCK_NAME[DOMAIN[chain]], LENGTH[chain], delay,
                 inverted ? "inverted" : "true", INVERTED[chain] ? "inverted" : "true");
      end
    end
    if (failures) begin
      $display("FAIL scan_shift: %0d of %0d chains of %s", failures, CHAINS, DESIGN);
    end else begin
      $display("SCAN PASS %s: %0d chains", DESIGN, CHAINS);
    end
    $finish;
  end

  initial begin
    #(PERIOD * (STREAM + 100) * 2);
    $display("FAIL scan_shift: watchdog");
    $finish;
  end

endmodule
