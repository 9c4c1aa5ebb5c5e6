// =============================================================================
// scan_shift.sv
// Shift bench for every planned scan chain of one level
// =============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  // ---------------------------------------------------------------------------
  // Clocks and stimulus
  // ---------------------------------------------------------------------------
  // Both domains shift at 100 MHz, the second a quarter period late, since
  // the clocks are asynchronous in operation.
  localparam real PERIOD    = 10.0;
  localparam int  WALK      = MAX_LENGTH + 32;
  localparam int  STREAM    = 2 * MAX_LENGTH + 256;
  localparam int  SPAN      = 256;
  localparam int  CODE_BITS = MAX_LENGTH > 1 ? $clog2(MAX_LENGTH) : 1;
  localparam int  LOADS     = 2 * (CODE_BITS + 1);
  localparam int  TOTAL     = STREAM + LOADS * MAX_LENGTH;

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
  `include "cells.svh"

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

  // ---------------------------------------------------------------------------
  // Position loads
  // ---------------------------------------------------------------------------
  // After the stream, each chain is filled LOADS times with exactly its
  // planned length. Load 2b puts bit b of its position number into every
  // planned cell and load 2b+1 the inverse, so each cell collects its own
  // position and a cell out of planned order shows whose bits it holds. Bit
  // CODE_BITS of a position is always 0, so it is set only in a cell that
  // sees an odd number of inversions more or fewer than planned ahead of it.
  function automatic bit load_bit(int load, int position);
    return ((position >> (load / 2)) & 1) ^ (load & 1);
  endfunction

  int  held     [CHAINS][MAX_LENGTH];
  bit  garbled  [CHAINS][MAX_LENGTH];
  int  checked  [CHAINS];

  function automatic void collect(int chain, int load);
    for (int position = 0; position < LENGTH[chain]; position++) begin
      bit value;
      value = loaded[chain][position] ^ (load & 1);
      if (load & 1) begin
        if (value != ((held[chain][position] >> (load / 2)) & 1)) begin
          garbled[chain][position] = 1'b1;
        end
      end else begin
        held[chain][position] |= int'(value) << (load / 2);
      end
    end
    checked[chain]++;
  endfunction

  // ---------------------------------------------------------------------------
  // Shifting
  // ---------------------------------------------------------------------------
  // Each domain samples its scan outputs and drives its scan inputs on the
  // falling edge, so a bit driven before rising edge n leaves a chain of L
  // flops before rising edge n + L, and at falling edge n planned cell i
  // holds the bit driven at falling edge n - 1 - i.
  for (genvar domain = 0; domain < 2; domain++) begin : g_domain
    initial begin
      domain_in[domain] = '0;
      cycles[domain] = 0;
    end

    always @(negedge domain_clock[domain]) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (DOMAIN[chain] == domain) begin
          int step;
          int load;
          step = cycles[domain] - STREAM;
          load = step >= 0 ? step / LENGTH[chain] : -1;
          if (step < 0) begin
            seen[chain][cycles[domain]] = (scan_out[chain] === 1'b1);
            domain_in[domain][chain] <= sent[chain][cycles[domain]];
          end else if (load < LOADS) begin
            if (step > 0 && step % LENGTH[chain] == 0) begin
              collect(chain, load - 1);
            end
            domain_in[domain][chain] <= load_bit(load, LENGTH[chain] - 1 - step % LENGTH[chain]);
          end else begin
            if (step == LOADS * LENGTH[chain]) begin
              collect(chain, LOADS - 1);
            end
            domain_in[domain][chain] <= 1'b0;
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
    wait (cycles[0] > TOTAL && cycles[1] > TOTAL);
    $display("scan_shift: %s, %0d chains, %0d stream bits and %0d position loads a chain",
             DESIGN, CHAINS, STREAM, LOADS);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int    delay;
      bit    inverted;
      int    misplaced;
      int    first;
      string order;
      delay     = measured_delay(chain, inverted);
      misplaced = 0;
      first     = -1;
      for (int position = 0; position < LENGTH[chain]; position++) begin
        if (held[chain][position] != position || garbled[chain][position]) begin
          if (first < 0) begin
            first = position;
          end
          misplaced++;
        end
      end
      if (checked[chain] != LOADS) begin
        order = $sformatf("%0d of %0d loads seen", checked[chain], LOADS);
      end else if (misplaced) begin
        order = $sformatf("%0d cells differ from the plan", misplaced);
      end else begin
        order = "cells in planned order";
      end
      if (delay != LENGTH[chain] || inverted != INVERTED[chain] || misplaced || checked[chain] != LOADS) begin
        failures++;
        if (delay < 0) begin
          $display("FAIL chain %2d scan_in[%0d] to scan_out[%0d] on %-4s  length %4d  no shifted copy of the input seen, %s",
                   chain, chain, chain, CLOCK_NAME[DOMAIN[chain]], LENGTH[chain], order);
        end else begin
          $display("FAIL chain %2d scan_in[%0d] to scan_out[%0d] on %-4s  length %4d  out after %4d cycles, %s (planned %s), %s",
                   chain, chain, chain, CLOCK_NAME[DOMAIN[chain]], LENGTH[chain], delay,
                   inverted ? "inverted" : "true", INVERTED[chain] ? "inverted" : "true", order);
        end
        if (first >= 0 && !garbled[chain][first]) begin
          int  source;
          bit  flipped;
          flipped = held[chain][first] >> CODE_BITS;
          source  = flipped ? held[chain][first] ^ ((1 << (CODE_BITS + 1)) - 1) : held[chain][first];
          if (source == first) begin
            $display("FAIL chain %2d cell %0d %s holds its planned bits inverted",
                     chain, first, cell_name[chain][first]);
          end else if (source < LENGTH[chain]) begin
            $display("FAIL chain %2d cell %0d %s holds the bits planned for cell %0d %s%s",
                     chain, first, cell_name[chain][first], source, cell_name[chain][source],
                     flipped ? ", inverted" : "");
          end else begin
            $display("FAIL chain %2d cell %0d %s holds no planned position",
                     chain, first, cell_name[chain][first]);
          end
        end else if (first >= 0) begin
          $display("FAIL chain %2d cell %0d %s holds no planned position",
                   chain, first, cell_name[chain][first]);
        end
      end else begin
        $display("PASS chain %2d scan_in[%0d] to scan_out[%0d] on %-4s  length %4d  out after %4d cycles, %s (planned %s), %s",
                 chain, chain, chain, CLOCK_NAME[DOMAIN[chain]], LENGTH[chain], delay,
                 inverted ? "inverted" : "true", INVERTED[chain] ? "inverted" : "true", order);
      end
    end
    if (failures) begin
      $display("FAIL scan_shift: %0d of %0d chains of %s", failures, CHAINS, DESIGN);
    end else begin
      $display("SHIFT PASS %s: %0d chains", DESIGN, CHAINS);
    end
    $finish;
  end

  initial begin
    #(PERIOD * (TOTAL + 100) * 2);
    $display("FAIL scan_shift: watchdog");
    $finish;
  end

endmodule
