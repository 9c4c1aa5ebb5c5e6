==================================
Rinkite-DET Design Review Findings
==================================

.. sectnum::

Findings
========

The plan was reviewed against the requirements before design work started.
Each finding below was shown with a concrete failing case, and the plan was
changed before the RTL was written. Findings R10 to R14 came from a second
review of the plan after the RTL existed. Their fixes went into the
specification, the reference model and the RTL, and where the design already
prevented a case the reason is given instead. The last column names the testbench run
or the flow run that exercises the case. Run names are those of the top-level
testbench (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - Sector A's last beat is taken at cycle 0 and its flush period starts
       at cycle 3. Sector B's first beat arrives at cycle 30. A grid that
       waits for B's first window starts the next period at 96 instead of 67,
       and A's last two windows leave at 297 cycles.
     - serious
     - The period grid never waits for a new sector. A new sector's first
       beat is taken only in the cycle that puts its bank write in the first
       write cycle of a period (specification, Window schedule). The bound is
       stated for gap-free input inside a sector.
     - ``gaps`` (gaps of several lengths between sectors, each symbol held to
       272 cycles), ``workload``
   * - R2
     - With an output FIFO of depth D, each period slips by L cycles once the
       start condition is registered, giving 7.76 bits per cycle and 274
       cycles of latency.
     - serious
     - The FIFO holds at least D + L + 1 = 12 entries, ``llr_room`` counts
       every owed read, and an empty FIFO passes data straight through
       (specification, Output flow control).
     - ``workload`` (throughput and latency figures), ``stalls`` (random
       ``llr_ready`` stalls, nothing lost, repeated or reordered)
   * - R3
     - After one completed apply, an AHB reset clears a toggle request, the
       ``clk`` side sees a change and loads the reset values. A detector
       reset after an even number of applies loads unheld registers, and a
       concurrent write can tear the quarter length.
     - serious
     - Four-phase handshake in which each side returns to idle on its own
       reset, only ``hclk`` raises the request, and a held copy without reset
       carries the data, copied by ``clk`` before it acknowledges
       (specification, Configuration).
     - ``reset_detector``, ``reset_ahb`` (each reset alone during a load and
       in mid-traffic, configuration in use checked afterwards), ``apply``
   * - R4
     - ``hresetn`` rises before ``hclk`` edge 0 and a write address phase
       comes at edge 1. Behind a second synchronizer the address-phase
       registers are still in reset, and the write is dropped while
       ``hreadyout`` shows OKAY.
     - serious
     - ``hresetn`` is released synchronously by the AHB system and is used as
       a synchronous reset without a second synchronizer (specification,
       Resets).
     - ``reset_ahb`` (a transfer in the first ``hclk`` cycle after
       ``hresetn`` rises)
   * - R5
     - At power-up the engines are idle, so every clock-gate enable is 0
       through the reset, and flops behind the gates never see a reset edge.
       A valid bit that powers up at 1 writes a stray word into a reorder
       bank.
     - serious
     - The logic reset is ORed into every clock-gate enable, and the
       reset lasts at least four ``clk`` cycles (specification, Resets).
     - ``reset_detector`` (a detector reset while the output logic is gated);
       the four-state simulation (``make checks-xcheck``), which found no
       control output or state unknown after the power-up reset
   * - R6
     - One engine carries 16 mW of macro power in about 6,800 um2 of core.
       Scaling the kit's measured case gives about 4.0% of static drop at the
       top against a 2% share.
     - serious (estimate)
     - The 3% limit is shared as 2.5% at the top and 0.5% in an engine, and
       each bump feeds over its pad footprint at a pitch chosen from the
       power density.
     - ``signoff`` ir at both levels with the bump positions as power
       sources. Runs E5 and T4 missed the shares at the SRAMs (1.15% in the
       engine, 3.15% at the top), and the denser macro grids that followed
       are in the pending list until their runs finish
   * - R7
     - ``rst_n`` falls between edges while ``smp_valid`` is 1, and a
       registered ``smp_ready`` with a synchronous reset is still 1 at the
       next edge, so a transfer completes into logic already in reset.
     - minor
     - ``smp_ready`` and ``llr_valid`` were gated by the asynchronously
       asserted synchronized reset. Replaced by the fix of R12, in which the
       ports close before the logic behind them is reset.
     - ``reset_detector`` (no transfer completes from the third edge after
       ``rst_n`` falls)
   * - R8
     - Raw metrics {0, -20, -60, -60} offset by their minimum and saturated
       become {42, 40, 0, 0}, which shrinks the margin between the two best
       symbols from 20 to 2.
     - minor
     - Branch metrics are offset so that the largest equals B and floored at
       0, giving {42, 22, 0, 0} (specification, Branch metrics).
     - ``extremes`` and every other run compare each LLR with the reference
       model bit for bit
   * - R9
     - With B at most 42, a 5-bit a priori term spans 31 units and leaves 11
       for the two squared distances.
     - minor
     - No change to the metric width, which the forward-metric word fixes at
       8 states by 8 bits. Distances and a priori values share one scale,
       and the offset and floor hold every branch metric within B whatever
       the inputs, so the modulo bound holds at the extreme inputs
       (specification, Modulo bound).
     - ``extremes`` (samples, taps and a priori values at their extremes,
       compared with the model); the model's own check compares the modulo
       arithmetic with exact integer arithmetic at the same inputs
   * - R10
     - Deciding transitions have equal alpha plus beta, ``La(1) = 15``, and
       channel terms 60 and 80 below the best branch (symbol 3) for symbols 1
       and 0. Both are floored to a branch metric of 0, so the posterior of
       symbol 1 is 0 and ``Le(1)`` comes out as -15 where the exact value is
       +20. The decoder gets its own belief back negated, and a model written
       from the plan agrees.
     - serious
     - The LLR unit takes alpha minus the channel metric ``d1 + d2`` plus
       beta, with no a priori term, offset or floor, and ``Le(v)`` is the
       saturated difference of the symbol maxima. The a priori LLRs enter
       the hard symbol only. The recursions keep the floored branch metrics.
       The backward BMU hands the channel metrics on, and the LLR unit keeps
       its four stages, so the latency stays at 269 cycles (specification,
       Symbol LLRs and Stages).
     - ``extremes`` (the example above placed among random inputs, compared
       with the model bit for bit); the model's check against an exact
       max-log reference without the floor
   * - R11
     - A quarter of 100 symbols leaves positions 36 to 63 of its last window
       stale. A backward pass started at position 63 runs through them, and
       the reorder drain sends 64 results where 36 are due.
     - serious
     - No change. QUARTER counts windows, so a quarter is always QUARTER + 1
       whole windows and the quarter-end tag always falls on position 63
       (specification, Sector quarters).
     - ``quarters`` (quarters of one and two windows), ``registers``
       (QUARTER field)
   * - R12
     - ``smp_ready`` is high and ``rst_n`` falls 600 ps before a ``clk``
       edge. The asynchronously asserted reset drops ``smp_ready`` about
       100 ps later, inside the setup window of the iteration buffer behind
       its 470 ps of logic, so its pointers can tear while it is not in
       reset. ``llr_valid`` does the same to the LDPC decoder, and STA does
       not time the assertion.
     - serious
     - ``rst_n`` passes a two-stage synchronizer without asynchronous reset
       in both directions. Stage 2 of ``u_reset_sync`` and of
       ``u_port_reset_sync`` gate ``smp_ready`` and ``llr_valid``, and the
       logic reset follows two flops later. A transfer at the first two or
       three edges after ``rst_n`` falls is taken and then discarded
       (specification, Resets).
     - every run (``smp_ready`` and ``llr_valid`` change only at rising
       ``clk`` edges); ``reset_detector`` (``rst_n`` falling 0.2 ns and
       0.6 ns before an edge and in mid-cycle, ports closed from the third
       edge)
   * - R13
     - With 4096-symbol quarters, ``rst_n`` is pulsed after 1000 symbols. The
       iteration buffer goes on with symbol 1000, which the detector takes
       as symbol 0, so the quarter-end tag lands 1000 symbols into every
       later sector and the recursions run across real sector boundaries.
     - serious
     - The first beat taken after a detector reset begins a sector, and the
       interrupted sector is discarded. The iteration buffer and the LDPC
       decoder must abandon it and resume at a sector boundary
       (specification, Resets, and interface specification, Sample lanes).
       The RTL already clears the beat counter with the logic reset.
     - ``reset_detector`` (the sector after each reset comes back whole, and
       input that goes on in mid-sector after a reset is detected as a new
       sector)
   * - R14
     - An apply waits for the end of a sector and ``hresetn`` withdraws the
       request. A ``clk`` side that returns to idle only on its own reset
       loads the held copy later, and if software has written and applied
       new taps meanwhile the copy can tear or the new load can be lost.
     - serious
     - No RTL change. The ``clk`` side already loads only while it sees the
       request, so it abandons the apply when the request falls, and the
       ``hclk`` side raises a request only after the real acknowledge has
       been seen low for eight cycles. The specification now states both
       rules and the outcome of ``hresetn`` during a pending apply
       (specification, Configuration).
     - ``reset_ahb`` (``hresetn`` during a pending apply, then new taps
       applied and the following sectors compared with the model)
