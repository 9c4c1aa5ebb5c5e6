=====================================
Rinkite-DET Detector Specification
=====================================

.. sectnum::

Design
======

Rinkite-DET is the symbol-level max-log-MAP soft detector of a hard-disk read
channel with a non-binary LDPC decoder. It detects GF(4) symbols of two bits on
a radix-4, 8-state trellis against a programmable four-tap partial-response
target. For every symbol it returns three extrinsic LLRs relative to symbol
zero and the hard symbol.

Four identical engines (``det_engine``, instances ``u_engine0`` to
``u_engine3``) work in parallel, each on one quarter of a sector, at one symbol
per engine per cycle. At 850 MHz that is 8 bits per cycle, or 6.8 Gb/s. The
top level (``det_top``) takes the four sample lanes, builds the ideal-level
table from the taps, holds the AHB-Lite registers, and reorders and merges the
engines' results onto the LLR port.

The block is implemented in ASAP7. Each engine is a hardened partition placed
four times in the top level. The ports, registers and the outcome of every
meeting of requests are given in the interface specification.

Trellis
=======

Bits are mapped to channel levels as 1 to +1 and 0 to -1. The ideal noiseless
sample of bit k is

.. math::

   r_k = h_0 x_k + h_1 x_{k-1} + h_2 x_{k-2} + h_3 x_{k-3}

where h0 to h3 are the taps. The state before a symbol holds the three most
recent bits, state bit 2 being the most recent, so ``s = {x(k-1), x(k-2),
x(k-3)}``. A symbol ``v`` carries two bits, the first in time in bit 1 and the
second in bit 0. The table below gives the level indices and the next state of
the branch from state ``s = {a, b, c}`` with symbol ``v = {p, q}``.

==============================  ==========================
Quantity                        Bits, most significant first
==============================  ==========================
First sample level index        ``{p, a, b, c}``
Second sample level index       ``{q, p, a, b}``
Next state                      ``{q, p, a}``
==============================  ==========================

Every state has four successors and four predecessors. All four branches into
a state carry the same symbol, which is bits 1 and 2 of the next state
reversed, ``v = {s'[1], s'[2]}``. Every state reaches every other state in
exactly two steps.

Arithmetic
==========

Widths
------

All widths and scale factors are fixed by the table below. Signed quantities
are two's complement.

=======================  ======  ===============  ===============================
Quantity                 Width   Range            Definition
=======================  ======  ===============  ===============================
Sample ``y``             6 s     -32 to 31        lane input
A priori ``La(v)``       5 s     -16 to 15        lane input, ``La(0) = 0``
Tap ``h``                6 s     -32 to 31        TAPS register
Level ``L[i]``           8 s     -128 to 127      sum of signed taps, saturated
Error ``e``              9 s     -159 to 159      ``y - L[i]``
Distance ``d``           7 u     0 to 127         ``min(e*e >> 3, 127)``
Channel metric ``c``     8 u     0 to 254         ``d1 + d2``
Raw metric ``raw``       10 s    -270 to 15       ``La(v) - c``
Branch metric            6 u     0 to 42          ``max(0, raw - top + B)``
State metric             8 u     modulo 256       ACS result
Normalized metric        8 s     -84 to 84        metric minus state 0's
Transition sum ``m``     10 s    -422 to 168      alpha - c + beta, normalized
Extrinsic difference     11 s    -590 to 590      ``Mc(v) - Mc(0)``
Hard-symbol metric       10 s    -438 to 183      ``Mc(v) + La(v)``
Extrinsic ``Le(v)``      6 s     -32 to 31        extrinsic difference, saturated
=======================  ======  ===============  ===============================

The recursions use the branch metric, and the LLR unit uses the channel
metric. Both are formed from the same two distances (`Branch metrics`_).

Ideal levels
------------

Level index ``i`` has four bits, bit 3 for ``x(k)`` down to bit 0 for
``x(k-3)``. Level ``L[i]`` is the sum of ``+h(j)`` where bit ``3 - j`` of
``i`` is 1 and ``-h(j)`` where it is 0. The sum lies between -128 and +128, and
only +128 saturates, to +127. The table of 16 levels is rebuilt after every
configuration load and sent to every engine as 128 bits, level ``i`` in bits
``8i+7`` to ``8i``.

Branch metrics
--------------

Noise variance is kept out of the branch metrics, so the a priori and
extrinsic LLRs are in the detector's metric units and the LDPC decoder applies
the scale. One metric unit is one unit of the a priori input and eight units
of squared sample error.

For each symbol, the distance of each sample to each of the 16 levels is
``d = min((y - L[i])^2 >> 3, 127)``. A distance of 127 therefore means an
error of 32 or more. The channel metric and the raw metric of the branch from
state ``s`` with symbol ``v`` are

.. math::

   c(s, v) = d_1[\{v_1, s\}] + d_2[\{v_0, v_1, s_2, s_1\}], \qquad
   raw(s, v) = La(v) - c(s, v)

Let ``top`` be the largest raw metric of the 32 branches. The branch metric is
``gamma(s, v) = max(0, raw(s, v) - top + B)`` with ``B = 42``. The most likely
branch therefore always has metric B, and branches more than B below it are
floored at 0. Offsetting by the largest value keeps the resolution of the
likely branches, where offsetting by the smallest and saturating would clip
them.

State metrics
-------------

State metrics are 8-bit modulo numbers. Metric ``m1`` is taken as not less
than ``m2`` when bit 7 of ``(m1 - m2) mod 256`` is 0. The forward, warm-up and
backward recursions are

.. math::

   \alpha_{t+1}(s') = \max_{s \to s'} \left( \alpha_t(s) + \gamma_t(s, v) \right)

   \beta_t(s) = \max_{s \to s'} \left( \beta_{t+1}(s') + \gamma_t(s, v) \right)

each sum taken modulo 256. The candidates are ordered by the index of the
predecessor ``s`` in the forward recursion and by the index of the successor
``s'`` in the backward and warm-up recursions. The largest of the four is found
by comparing the first two and the last two candidates and then the two
winners. Because the comparison is exact (see below), the value of the maximum does not
depend on the order, so the reference model and the RTL agree bit for bit.

Modulo bound
------------

The comparison is exact while every two values compared differ by less than
128. The bound is proved here for the forward recursion, and the backward and
warm-up recursions follow in the same way.

1. Every branch metric lies in [0, B], by the floor and by ``raw <= top``.
   This holds for every input, including samples, taps and a priori values at
   their extremes, because the offset and the floor are applied after the
   saturation of the distances.
2. Let ``A`` be the largest metric at step t. Every state at step t+2 can be
   reached from the state holding ``A`` by a two-step path whose branch
   metrics are at least 0, so every metric at t+2 is at least ``A``. No path
   gains more than 2B in two steps, so every metric at t+2 is at most
   ``A + 2B``. After one step from the all-zero start the spread is at most B.
   The spread of the state metrics is therefore at most 2B = 84 at every step.
3. An ACS candidate adds a branch metric of at most B, so the candidates of
   all states lie within 3B = 126 < 128 of each other.

At the extreme inputs (samples of -32 and 31, taps of -32 and 31, a priori
values of -16 and 15) the distances saturate and the raw metrics reach -270
and 15, and the floor still holds every branch metric in [0, 42]. The directed
extreme-input run of the testbench drives these values and compares every
output with the reference model.

Symbol LLRs
-----------

For the symbol at position t the LLR unit first normalizes the forward metric
``alpha_t`` and the backward metric ``beta_{t+1}`` against state 0. The
difference is exact as a signed 8-bit number, because the spread is at most
2B. For each branch it forms the transition sum from the channel metric
``c_t(s, v) = d1 + d2``, the two distances of the branch without the a priori
term, the offset or the floor.

.. math::

   m(s, v) = \hat\alpha_t(s) - c_t(s, v) + \hat\beta_{t+1}(s')

For each symbol value ``Mc(v)`` is the largest sum over its eight branches.
The extrinsic LLR is ``Le(v) = sat6(Mc(v) - Mc(0))`` for v from 1 to 3,
saturated to -32 and 31. The difference before saturation lies between -590
and 590 and is formed exactly in 11 bits. ``La(v)`` is the same on every
branch of symbol v, so this is the exact max-log extrinsic LLR for the given
alpha and beta, and no a priori term is subtracted. The hard symbol is the
value with the largest ``Mc(v) + La(v)``, the lowest value winning a tie.

The branch metrics are not used here, because their floor mixes the a priori
and channel terms. When the branches of symbol 0 and of symbol v are all
floored, a posterior formed from the branch metrics is 0, and subtracting
``La(v)`` returns the decoder's own belief negated. With equal alpha plus beta,
``La(1) = 15`` and channel terms 60 and 80 below the best branch for symbols 1
and 0, that gives -15 where the channel says +20.

Window schedule
===============

Banks and periods
-----------------

Each engine keeps its input in four single-port 64x28 banks, one window of 64
symbols each. A bank word holds the 27 lane bits and, in bit 27, the tag that
marks the last symbol of a sector quarter. Window w is held in bank
``w mod 4``. Time is divided into periods, numbered with the window that is
written in them. A period has 64 read cycles and lasts longer only while it
waits for its window or for room on the output side. In period P the engine
writes window P and runs three recursions in lockstep, each reading one bank
once per cycle, as the table below shows.

=========  ==================  ===========  =====================================
Recursion  Window read          Order        Result
=========  ==================  ===========  =====================================
Warm-up    P-1                 descending   beta at the start of window P-1,
                                            from all-zero metrics
Forward    P-2                 ascending    alpha of window P-2, written to the
                                            forward-metric store
Backward   P-3                 descending   beta of window P-3, starting from
                                            the warm-up result of period P-1
=========  ==================  ===========  =====================================

Every bank sees exactly one access per cycle in steady state. A period P
starts in the cycle after the last write of window P-1, and the first write of
window P follows the last backward read of period P-1 by one cycle.

Sector quarters
---------------

A sector quarter is QUARTER + 1 whole windows of 64 symbols, from 1 to 256
windows (QUARTER register, interface specification). The register counts
windows, not symbols, so no quarter ends in a partial window, and the tag that
marks the last symbol of a quarter always falls on position 63 of a window.
The backward recursion of the last window and the reorder drain therefore
always cover 64 positions. The forward recursion starts from all-zero metrics
at the first window of a quarter, since engines 1 to 3 start mid-sector. The
backward recursion of the last window of a quarter starts from all-zero
metrics with no warm-up. The sequencer keeps a valid and a last flag for each
window in flight. The warm-up of period P runs only when window P-2 is present
and not the last of its quarter, because only then does a backward pass start
from its result. Window P-1 is always present in that case.

Period grid
-----------

A period runs while any window in flight still has work, so after the last
window of a quarter the periods go on without new input (flush). The engines
never stall inside a period. A period starts only when its input windows are
complete and the output side has room for the window it will write. The exact
rules are given in `Control`_.

The period grid never waits for a new sector. While windows are in flight, the
first symbol of a new sector is accepted only in the cycle that puts its bank
write in the first write cycle of a period, and ``smp_ready`` is low until
then. Back-to-back sectors therefore continue without a bubble, and a gap
between sectors delays neither the flush nor the previous sector's LLRs. When
the engines have stopped, the grid restarts with the next sector.

Pipeline
========

Stages
------

The stages of one recursion are counted from the cycle in which the bank
address of its symbol is presented (stage 0). The table below gives each stage
of the backward path, which feeds the LLR unit. The forward and warm-up paths
have the same stages 0 to 4.

=======  ===================================================================
Stage    Work
=======  ===================================================================
0        bank address register
1        bank read and bank multiplexer, sample errors, saturated squared
         distances to the 16 levels
2        distance sums of the 32 branches (channel metrics), smallest sum of
         each symbol value
3        largest raw metric, offset and floor, branch metric register,
         channel metric register
4        ACS update; the forward path writes its store word, the backward
         path presents its store read address
5        store read data, bank-select multiplexer, normalization, normalized
         beta minus the channel metrics
6        transition sums, first level of the eight-way maximum trees
7        last two levels of the maximum trees, a priori LLRs added for the
         hard symbol
8        extrinsic LLRs, saturation, hard symbol, output register
9        reorder bank write
=======  ===================================================================

The largest raw metric is taken as the largest of the four values ``La(v)``
minus the smallest distance sum of symbol v, which equals the largest of the
32 raw metrics and leaves stage 2 with no subtraction. The a priori LLRs and
the channel metrics travel with the branch metrics and leave the BMU in the
same register, and only the backward BMU keeps its channel metrics.

The alpha path from the store ends in stage 5 at its normalization, and the
transition sums are formed in stage 6 from registered values, because the
store read and the bank-select multiplexer leave little of stage 5. The a
priori LLR of a symbol is added to both inputs of the last maximum level in
parallel with their comparison.

The stage table sets D, the number of cycles from a period start to its first
reorder write, to 9.

Forward-metric store
--------------------

The store holds two windows on two ``fakeregfile_64x64`` two-ports, window w
in bank ``w mod 2``. Each 64-bit word holds the eight 8-bit forward metrics at
the start of its symbol, state s in bits ``8s+7`` to ``8s``, so the LLRs of a
window read only their own bank. The forward path writes word t of its window
in its stage 4, while its ACS register holds ``alpha_t``. The backward path
reads word t in its stage 4, and the data arrive in stage 5.

The write port and the read port each select a bank that is fixed for a
period. The select travels with the data through the pipeline, since the
forward pass of period P-1 still writes the last words of its window during
the first four cycles of period P. The store registers the read select in the
cycle of the read and changes it only on a read, so its read data hold between
reads as a bank's output does.

The banks return unknown data for a read of the word written at the same edge.
Write and read may meet in one bank only at different addresses, and the
register-file wrapper asserts this in simulation.

Period boundary
---------------

The table below follows one engine across the boundary between period P-1 and
period P with continuous input. Cycle numbers are within period P. The last
word of window P-3 is written at the end of cycle 3 and read at the end of
cycle 4, one cycle later. A read of an address in the cycle it is written
never occurs, and the directed store test checks this boundary.

=======  ========================================  ====================================
Cycle    Forward path                              Backward path
=======  ========================================  ====================================
0        address of window P-2 position 0; stage   address of window P-3 position 63
         4 of window P-3 position 60 writes
         word 60
1        stage 4 of position 61 writes word 61     stage 1
2        stage 4 of position 62 writes word 62     stage 2
3        stage 4 of position 63 writes word 63     stage 3
         to bank (P-3) mod 2
4        stage 4 of window P-2 position 0 writes   stage 4: reads word 63 of bank
         word 0 to bank (P-2) mod 2                (P-3) mod 2, ACS starts from the
                                                   warm-up result
5        stage 4 of position 1 writes word 1       stage 5: word 63 arrives
=======  ========================================  ====================================

In cycle 4 the backward ACS takes its starting metrics from the warm-up
register, which finished window P-2's start metric in cycle 3, and the warm-up
ACS restarts from all-zero metrics for window P-1.

Latency
-------

The latency bound is 272 cycles from the input handshake of a symbol to the
output handshake of its LLRs, with ``llr_ready`` held high and no gap in
``smp_valid`` inside a sector, nor in the 128 beats that follow it once the
first of them is taken. Gaps between sectors are allowed. The LLRs of
window q need the samples of windows q+1 and q+2, so a gap inside a sector
delays the symbols before it by the length of the gap.

The structure costs 254 cycles. The last symbol of window q+2 arrives 191
cycles after the first symbol of window q, and the backward pass then needs 63
more cycles to reach position 0, after which positions leave in order. The
pipeline budget below adds 15 cycles, for a bound of 269.

=================================================  ======
Stage                                              Cycles
=================================================  ======
Top input register and engine input register       2
Period start after the last write of window P-1    1
Bank read and BMU stage 1, BMU stages 2 and 3      3
Backward ACS                                       1
LLR unit, including its output register            4
Reorder bank write                                 1
Reorder read, output register, output handshake    3
Total over the structural 254 cycles               15
=================================================  ======

Top level
=========

Input stage
-----------

The input stage registers ``smp_ready``, tags the last symbol of each sector
quarter from the quarter length, and sends each beat to the engines through a
lane register per engine. All four lanes move on one handshake, so every
sector is split into four equal quarters and lane k carries quarter k to
engine k. A skid register holds a beat that opens a window inside a sector
while the engines cannot write it yet. The input stage decides what the
engines can write from its own copy of the engines' sequencer (see
`Sample acceptance`_).

Configuration
-------------

Registers live in the ``hclk`` domain. Configuration crosses to ``clk`` by a
four-phase request and acknowledge. One ``hclk`` edge before the ``hclk`` side
raises the request, it loads a held copy of the taps and the quarter length, a
register without reset that nothing else writes. ``hresetn`` reaches neither
the held copy's enable nor, at that edge, the request, and the request rises
only if ``hresetn`` was high at both edges, so an ``hresetn`` that falls at
either edge leaves a whole held copy. An assertion in the slave checks in
simulation that the held copy is never written at an edge at which the request
is high or rises. The ``clk`` side copies the held copy
into its working registers before it acknowledges, and only the ``hclk`` side
raises a request. A write of 1 to the APPLY bit raises one, and so does a load
that the ``clk`` side asks for after a detector reset, by a synchronized
level.

For an apply, the input stage stops accepting at the next sector boundary,
waits until every engine is empty, loads the new taps and quarter length,
rebuilds the level table and resumes.

The signals of the handshake are listed below. Each crosses through a
two-stage synchronizer and is read only after it.

===============  =======  ======================================================
Signal           Domain   Meaning
===============  =======  ======================================================
``request``      hclk     a held copy is ready; falls when ``acknowledge`` is
                          seen
``acknowledge``  clk      the held copy is loaded; falls when ``request`` is
                          seen low
``ask``          clk      no configuration is loaded since the detector reset
``loaded``       clk      a configuration is loaded (STATUS.LOADED)
``pause``        clk      ``request`` is seen and not yet acknowledged, so the
                          input stage stops at the next sector boundary
``drained``      clk      the input stage has stopped and every engine is empty
===============  =======  ======================================================

The ``clk`` side loads in a cycle where ``request`` is seen high,
``acknowledge`` is low and ``drained`` is high. In that cycle the quarter
length and the 16 levels, built from the held taps, are written, and
``loaded`` and ``acknowledge`` rise. ``levels`` and ``quarter`` change at no
other time. The held copy stays unchanged from the edge before the request's
rise until the ``hclk`` side has seen ``acknowledge`` fall, so the level table works straight
from it, and the path from the held copy to the working registers needs a
bound of one ``clk`` period, where the synchronizer gives at least two.

The ``clk`` side abandons a pending apply when it sees ``request`` fall before
``drained``. ``pause`` then falls, the input stage resumes, and nothing is
loaded. The request falls before its acknowledge only when ``hresetn`` cuts it
short, so an AHB reset during a pending apply withdraws it. The one exception
is a ``drained`` that comes while the ``clk`` side still sees the request,
within the synchronizer delay, and then the whole held copy is loaded.

The ``hclk`` side raises ``request`` only after ``request`` and the seen
``acknowledge`` have both been low for eight ``hclk`` cycles. In normal
operation the handshake alone orders the two sides, and the wait matters only
after a reset. A request cut short by ``hresetn`` can still be seen by the
``clk`` side for up to three ``clk`` cycles, and the acknowledge of a load made
in that time needs up to three ``hclk`` cycles to come back, about 12 ns at the
functional clocks. The 20 ns wait makes that acknowledge arrive before the
next request, so it is never taken for the acknowledge of a new load, and the
held copy never changes while the ``clk`` side may still copy it. A new
request thus waits for the real acknowledge to be seen low, and an apply after
an AHB reset loads its own taps and quarter length whole, even when the
withdrawn apply was loaded after all.

The table below gives the outcome of each reset alone in each state of the
handshake, ``clk`` state as seen after the synchronizers.

========================  =====================================  =====================================
State                     ``hresetn`` alone                      ``rst_n`` alone
========================  =====================================  =====================================
Idle                      registers reset, no load               the detector asks, and the current
                                                                 register values are loaded
Request not yet seen      request withdrawn, no load             the request is served after the
                                                                 reset with the held values
Request seen, waiting     apply abandoned and no load, or a      the request is served after the
for ``drained``           load of the whole held copy if         reset with the held values
                          ``drained`` comes within the
                          synchronizer delay
Loaded, acknowledge not   the load stands                        the held values are loaded again
yet seen                                                         after the reset
Acknowledge seen,         the load stands                        the held values are loaded again, or
request low                                                      the detector asks and the current
                                                                 register values are loaded
Request fall seen,        the load stands                        the detector asks, and the current
acknowledge falling                                              register values are loaded
========================  =====================================  =====================================

In every case the detector holds one whole configuration, either the one it
had or one taken from the held copy.

Output flow control
-------------------

The backward pass writes window q into its engine's reorder bank in descending
order, and the drain reads it in ascending order once position 0 is written.
Each engine has two single-port 64x21 reorder banks, window q in bank
``q mod 2``, and each bank alternates 64 cycles of writes with 64 cycles of
reads. The four engines run in lockstep, so the drain reads the same position
of all four lanes in one cycle and merges them into one LLR beat. Because the
engines cannot stall, the drain reads into an output FIFO whenever the FIFO
has room, independent of ``llr_ready``.

A period may start only if the reorder bank that it will write is drained
before its first write. The top computes this condition L = 2 cycles ahead and
registers it into each engine as ``llr_room``. It counts every read still owed
from the decision cycle on, so the FIFO holds them all if ``llr_ready`` falls
right after the decision. The FIFO passes data straight through when it is
empty, so it adds no cycle to the latency. Its depth and the exact rule are
given in `Output room`_.

Resets
------

The detector reset ``rst_n`` is taken through a two-stage synchronizer that
has no asynchronous reset (``u_reset_sync``), so its assertion and its release
both reach the logic on rising edges of ``clk``. A detector reset alone
discards every symbol and LLR in flight and leaves the AHB registers
unchanged. Three resets are derived from ``rst_n``, as the table below gives.

=================  ====================================  =====================================
Reset              Source                                Use
=================  ====================================  =====================================
Sample port reset  stage 2 of ``u_reset_sync``           gates ``smp_ready``
LLR port reset     stage 2 of ``u_port_reset_sync``      gates ``llr_valid`` and ``llr_data``
Logic reset        stage 4 of ``u_reset_sync``, the      every other ``clk`` flop, the
                   sample port reset delayed by two      engines through their port register,
                   ``clk`` flops                         the clock-gate enables and the
                                                         ``clk`` side of the handshake
=================  ====================================  =====================================

The LLR port reset has a synchronizer of its own beside the LLR pins, because
the first one stands in the west strip and its path across the die left no
margin against the 590 ps output budget. In test mode ``rst_n`` bypasses both
synchronizers, because their flops shift with the scan chains.

Let edge 1 be the first rising edge of ``clk`` after ``rst_n`` falls. A first
stage takes the fall at edge 1, or at edge 2 when ``rst_n`` falls inside its
setup window, so each port reset falls just after edge 2 or edge 3.
``smp_ready`` and ``llr_valid`` are a register ANDed with a port reset, so
they change only just after rising edges of ``clk``. A transfer can complete
at edges 1 and 2, and at edge 3 at most, and none completes at edge 4 or
later while ``rst_n`` is low. The logic behind the ports still runs at those
edges, so such a transfer is taken in the normal way and then discarded with
everything else in flight. The logic reset falls just after edge 4 or 5, so
the logic is reset at edge 5 or 6, when both port gates have been closed for
at least one whole cycle. The engines take the reset one cycle later.

After ``rst_n`` rises, the port resets are released at the second or third
edge and the logic reset two cycles later. The port gates open first, but
``smp_ready`` and ``llr_valid`` stay low, because their own registers are held
by the logic reset until it is released. The detector then asks for a load
of the current register values, and ``smp_ready`` rises only when it has
them. The first beat taken after the reset begins a sector, as the input
stage's beat counter is cleared by the logic reset. The symbols and LLRs of
the interrupted sector are lost, so the iteration buffer and the LDPC decoder
must abandon that sector and resume at a sector boundary.

``rst_n`` must be low for at least four ``clk`` cycles. The first stage then
takes it at three edges at least, and the logic reset is low at three edges
or more. The logic reset is ORed into every clock-gate enable, so that it
reaches flops behind closed gates. Every ``clk`` flop other than the
synchronizers uses a synchronous reset.

An AHB reset alone returns the registers to their reset values, returns the
``hclk`` side of the handshake to idle, and leaves the detector running on its
loaded configuration until the next apply. ``hresetn`` may fall at any time
and is released synchronously to ``hclk`` by the AHB system, so it is used as
a synchronous reset without a second synchronizer, and a transfer in the first
cycle after its release is served. No ``hclk`` flop that the ``clk`` side
samples, nor its enable, takes ``hresetn`` at the edge that writes the held
copy (`Configuration`_). Each side of the handshake returns to idle on its own
reset, so a reset of either domain can neither start a load nor tear one.
After ``hresetn`` the ``hclk`` side waits its eight idle cycles before any
request, as in `Configuration`_.

The held copy and the synchronizers of the handshake have no reset, so a
reset of one domain never changes a value that the other domain samples. The
detector reset clears the sector counter in one step, which is the only
multi-bit change of its Gray-coded crossing.

Control
=======

Sequencer
---------

Each engine has its own sequencer, and all four see the same lane handshake,
quarter-end tag and ``llr_room``, so they run in lockstep. A sequencer works on
the engine's port registers and writes a beat into its bank in the cycle in
which the port register holds it. Its registers are listed below.

=================  =====  ====================================================
Register           Bits   Meaning
=================  =====  ====================================================
``running``        1      a period is in progress
``phase``          7      read cycle of the period, 0 to 63, then 64 while the
                          period waits to end
``window``         2      bank of window P, the window being written
``write_count``    7      beats written into window P
``in_sector``      1      the last beat written was not the last of its quarter
``slot_valid``     3      windows P-1 to P-3 hold beats
``slot_last``      4      windows P to P-3 end their quarter
=================  =====  ====================================================

Period start
------------

The terms below are evaluated in every cycle n of an engine. A beat written in
cycle n counts towards window P.

================  ============================================================
Term              Condition in cycle n
================  ============================================================
Period end        ``running`` is high and ``phase`` is 63 or 64
Window ready      window P holds 64 beats, or it holds none and ``in_sector``
                  is low
Work              window P, P-1 or P-2 holds beats
================  ============================================================

When period end, window ready, work and ``llr_room`` all hold, cycle n+1 is
cycle 0 of period P+1. When period end and window ready hold without work, the
engine stops and its bank pointer still advances. A stopped engine starts a
period with its next beat, and the cycle of that beat's bank write is cycle 0.
No window is present in such a period, so it reads nothing.

In cycles 0 to 63 of period P the recursions read position ``phase``
(forward) or ``63 - phase`` (warm-up and backward). The table below gives when
each recursion runs and where it starts.

=========  ==================================  ===============================
Recursion  Runs when                           Starts from zero when
=========  ==================================  ===============================
Warm-up    window P-2 is present and not last  always, at position 63
Forward    window P-2 is present               window P-3 is absent or last
Backward   window P-3 is present               the tag of position 63 is set
=========  ==================================  ===============================

After the last window L of a quarter, with no new sector, periods L+1 to L+3
run without input and the engines stop at the end of period L+3.

Sample acceptance
-----------------

A beat taken at the port in cycle m is in the lane registers in cycle m+1 and
in the engines' port registers in cycle m+2, when it is written into its bank.
The input stage holds a copy of the sequencer, fed from the lane register of
engine 0 and the ``llr_room`` register of engine 0. The copy sees every input
one cycle before the engines do, so it runs exactly one cycle ahead of them.
A beat enters the lane registers only if the copy can write it in the next
cycle, as the table below gives.

==========================================  ===================================
Beat                                        Written in
==========================================  ===================================
Any beat but the first of its window        any cycle
First beat of a window inside a sector      any cycle of its period, from
                                            cycle 0 on
First beat of a sector                      cycle 0 of a period, or any cycle
                                            while the engines are stopped
==========================================  ===================================

The first beat of a window inside a sector waits in the skid register when it
cannot be written yet, and ``smp_ready`` is low while the skid register is
full. The first beat of a sector never waits, because its latency counts from
its handshake. ``smp_ready`` for cycle m is therefore prepared in cycle m-1
for both beats that can be at the port in cycle m: the beat at the port in
cycle m-1 if it is not taken, and the beat behind it if it is. For the first
beat of a sector, ``smp_ready`` is high in cycle m only if the copy will start
a period at the end of cycle m, or will be stopped in cycle m+1 with no beat
arriving. When the last beat of a sector is taken in cycle m-1, it completes
its window at period end, and the next period starts at the end of cycle m if
``llr_room`` is high in cycle m. Back-to-back sectors therefore pass without a
bubble.

``smp_ready`` is low while ``loaded`` is low, and for the first beat of a
sector while ``pause`` is high. ``drained`` is high when ``pause`` is high,
``smp_ready`` is low, the next beat starts a sector, the skid and lane
registers are empty, the copy has stopped and no engine reports ``busy``. An
engine's ``busy`` register is high while its sequencer runs or any stage of
its recursions or LLR unit holds a symbol.

Output room
-----------

An engine's stage-8 LLR register is its output port, and the top writes the
word into the reorder bank in the next cycle (stage 9). A reorder bank is full
from the cycle of its position-0 write until the read of its position 63 is
taken. In each cycle the drain takes a read of the older full bank, or of a
bank whose position 0 is being written, if a slot is free. A taken read
presents its address in the next cycle, and its data arrive one cycle later.
Arriving data go to the output register when the FIFO is empty and the
register is free or being taken, and into the FIFO otherwise.

A slot is held from the cycle a read is taken until its beat leaves the port.
There are 14 slots, the 13 FIFO entries and the output register, and a read is
taken only while fewer than 14 are held.

In cycle d the top sets the next ``llr_room`` high when the held slots plus
the reads owed are at most 14. The reads owed are those not yet taken of the
reorder bank that the next period will write, which is the bank with the
parity of the copy's window P. ``llr_room`` is registered in cycle d+1 and in the engines'
port registers in cycle d+2, and a period that starts at the end of cycle d+2
writes its first reorder word in cycle d+12. All owed reads present their
addresses by cycle d+11 even if no beat leaves the port from cycle d on,
because every one of them has a slot. In steady state a decision sees three
held slots (the address stage, the data stage and the output register) and 11
owed reads.

D + L + 1 = 12 reads of the old window present their addresses from cycle d
on. The decision does not use ``llr_ready`` of cycle d, so it cannot count on
the output register leaving in that cycle, and the FIFO holds 13 entries, one
more than D + L + 1. An assertion in the output stage checks that the FIFO
never overflows.

Port outputs and clock gates
----------------------------

``smp_ready`` is its register ANDed with the sample port reset, and
``llr_valid`` is its register ANDed with the LLR port reset (see `Resets`_).
``llr_data`` is the output register ANDed with ``llr_valid``, so it is zero
whenever ``llr_valid`` is low, during a reset too. EMPTY is high when the
input stage holds no beat and its copy has stopped, no engine reports
``busy``, no reorder bank is full and no slot is held.

Each clock gate opens for the stages that its flops capture, as the table
below gives. Every enable is ORed with the logic reset, which in an engine is
its port register of ``rst_n``.

==================  ==========================================================
Clock gate          Open while
==================  ==========================================================
Warm-up             a warm-up symbol is in stage 1, 2, 3 or 4
Forward             a forward symbol is in stage 1, 2, 3 or 4
Backward            a backward symbol is in stage 1, 2, 3 or 4
LLR unit            a backward symbol is in stage 4, 5, 6, 7 or 8
Reorder and output  engine 0 writes a reorder word, a reorder bank is full or
                    a slot is held
==================  ==========================================================

Memories
========

The block places 32 SRAMs from the ASAP7 platform, listed in the table below.
Every macro sits behind a wrapper module and has a behavioural model of its
own, since the platform's models are empty or have other ports.

==========================  =====================  ==========  ===  =====
Use                         Macro                  Per engine  Top  Total
==========================  =====================  ==========  ===  =====
Sample and a priori banks   ``fakeram7_64x28``     4                16
Forward-metric store        ``fakeregfile_64x64``  2                8
Reorder banks               ``fakeram7_64x21``                 8    8
==========================  =====================  ==========  ===  =====

The release withdraws the 128x64 two-port register file that the store was
first planned on. The store is rebanked onto two 64x64 two-ports at the same
latency. The kit set-up script makes a run-time copy of the platform without
the withdrawn shape, and every flow step reads the platform from that copy.

The SRAM timing views are typical only, so every timing figure that rests on
them is an estimate.

Clocking, scan and power
========================

``clk`` enters on the west edge and ``hclk`` on the south edge. Each engine
builds its own tree from its clock pin, and the top balances the engines'
pins, its own registers and the reorder banks against the engines' insertion
delay. The recursion units, the LLR unit and the reorder and output logic have
architectural clock gates, each a wrapper around the platform's ICG with its
test enable on ``scan_en``.

Scan is full. Every flop is a scan flop, the synchronizers included, with
chains per clock domain and no chain ending on a synchronizer's first stage.
In test mode ``rst_n`` bypasses the reset synchronizers, so shifting them
resets nothing. Each engine has four chains, and the top passes them through
with its own ``clk`` and ``hclk`` chains. In ``shift`` mode ``test_mode`` and
``scan_en`` are held at 1 and both clocks run at 100 MHz.

Power is on M8 and M9 at the top, and each engine has its own grid up to M6
with its supply pins on M6. The static IR-drop limit of 3% per rail is shared
as 2.5% at the top and 0.5% inside an engine, since the drops of the two
levels add.

Top-level floorplan
===================

Outline
-------

The top level is a rectangle of width W and height H with a keep-out in its
north-east corner, W/5 wide and H/3 high, for the read channel's monitor.
Nothing of the top is placed in the keep-out or routed there on M1 to M7, and
only the M8 and M9 power mesh crosses it. The data flow is west to east for
every lane, so the four engines stand as rows, ``u_engine0`` at the south, all
in orientation R0. The regions are listed below.

=============  ===============================  ==========================================
Region         Place                            Contents
=============  ===============================  ==========================================
West strip     x from 0 to 15.12 um             input stage, lane registers, level table
South strip    y from 0 to 15.12 um             AHB slave, registers, configuration
                                                crossing
Engine rows    x from 15.12 um, channels of     ``u_engine0`` to ``u_engine3``
               10.26 um between rows
East channel   from the engines' east edge to   results of ``u_engine2`` and
               0.8 W                            ``u_engine3`` running south
East column    x from 0.8 W to W, below the     reorder banks, output FIFO and stage
               keep-out
Keep-out       x from 0.8 W, y from 2H/3        M8 and M9 power only
=============  ===============================  ==========================================

The outline follows from the engine's outline (Ew by Eh) as

.. math::

   W = (15.12 + E_w + 10.26) / 0.8, \qquad
   H = 15.12 + 4 E_h + 3 \times 10.26 + 4.86

with W rounded up to a multiple of 2.7 um and H to a multiple of 1.62 um, so
that W/5 and H/3 fall on the 0.54 um placement grid. The engine's abstract
gives Ew = 105.84 um and Eh = 98.28 um, and the die is then 164.70 um by
443.88 um (73,107 um2). The channels between engine rows are 10.25 um to
10.30 um wide and the east channel 10.80 um, under the 12 um allowed for a
plain channel. The
keep-out starts at y = 295.92 um, which is in the upper half of ``u_engine2``
(232.22 um to 330.50 um), so ``u_engine3`` and the upper half of
``u_engine2`` face it.

Each engine has two reorder banks in the east column, stacked 2.16 um apart
with their pins (all on their west edge) facing the engines. The banks of
``u_engine0`` and ``u_engine1`` stand level with the middle of their engine.
The banks of ``u_engine2`` and ``u_engine3`` stack under the keep-out, so that
the results of the two engines beside it reach them down the east channel.

Pins
----

Pins are placed by edge and region from the data flow, as the table below
gives.

=======================================================  =====  ============================
Ports                                                    Edge   Position
=======================================================  =====  ============================
Lane k of ``smp_data``                                   west   level with ``u_engine<k>``
``scan_in`` and ``scan_out`` 4k to 4k+3                  west   south end of ``u_engine<k>``
``clk``, ``rst_n``, ``test_mode``, ``scan_en``           west   channel between
                                                                ``u_engine1`` and
                                                                ``u_engine2``
``smp_valid``, ``smp_ready``                             west   same channel
``scan_in[16]``, ``scan_out[16]``                        west   beside the south strip
AHB-Lite, ``hclk``, ``scan_in[17]``, ``scan_out[17]``    south  under ``u_engine0``
``llr_valid``, ``llr_ready``, ``llr_data``               east   below the banks of
                                                                ``u_engine2`` and
                                                                ``u_engine3``
=======================================================  =====  ============================

Power grid
----------

The top's grid is listed below. Rows and the M5 and M6 straps follow the
platform's block grid, M7 reaches the engines' supply pins on M6, and M8 and
M9 carry the bump current over the whole die. Nothing of the grid below M8
enters the keep-out.

=====  ==========  =========  ========  ==========================================
Layer  Direction   Width      Pitch     Use
=====  ==========  =========  ========  ==========================================
M1-M2  horizontal  0.018 um   row       rails
M5     vertical    0.12 um    5.4 um    standard cells, reorder banks (M4 pins)
M6     horizontal  0.288 um   5.4 um    standard cells
M7     vertical    0.544 um   10.8 um   standard cells, engines (M6 pins)
M8     horizontal  1.6 um     8 um      mesh, keep-out included
M9     vertical    1.6 um     8 um      mesh and bump feed, keep-out included
=====  ==========  =========  ========  ==========================================

The pitch is that of one net, and the VSS strap lies halfway between two VDD
straps. The M8 and M9 straps of VDD are centred on multiples of 8 um from the
die origin.

Bumps
-----

Bump sites lie on a 20 um by 15 um lattice centred on the die and carry VDD
and VSS in a checkerboard, so the bumps of one rail are 40 um apart in x and
30 um in y, one per 1200 um2. Each pad is 16 um square. Columns of VDD lie
4 um from a VDD strap and columns of VSS 4 um from a VSS strap, so every pad
covers two M9 straps of its own net, and the static-drop analysis feeds each
bump at four points on those straps inside the pad.

The pitch is set by the engine rows. An engine's macros alone draw about
2.4 W/mm2, and with its logic an engine row is assumed to draw 4.4 W/mm2.
The sign-off tool's notes for ASAP7 give 1.3% of drop at 1.6 W/mm2 with one
rail's bumps 50 um apart, each fed under a 16 um pad. The drop scales with power density and with the area
that one bump serves, which gives 1.3% x (4.4/1.6) x (1200/2500), about 1.7%,
for the top's share of 2.5%. This is an estimate until the static-drop
analysis runs on the final layout.

Engine implementation
=====================

Outline
-------

The engine's core is sized from the frozen netlist (commit 21d4745), which
synthesizes to 35,024 cells with 3,926 flops. After every flop is swapped for
its scan flop the cells take 4,938.8 um2, and at the planned 54% utilization
they need 9,145.9 um2 beside the 819.3 um2 of the six macros. The height is
chosen to hold the two register files (56.5 um stacked) with room for the LLR
pins beside them, and the width is rounded to the 2.16 um pitch of the M5
straps. The table below gives the outline.

=============================  ======================================
Quantity                       Value
=============================  ======================================
Core                           103.680 x 96.120 um (1,920 sites, 356 rows)
Die                            105.840 x 98.280 um = 10,402 um2, core margin 1.08 um
Standard cells after scan      4,938.8 um2
Macros                         819.3 um2
Utilization outside macros     54.0% at the floorplan stage
Routing layers                 M1 to M6
=============================  ======================================

Buffering, the clock tree and hold repair take the utilization to about 58%
by global routing (run F1).

Macros and pins
---------------

The four sample banks stand against the west edge of the core in bank order
from the south, mirrored (MY) so that their M4 pins face the core. The two
forward-metric register files stand against the east edge in R0, window 0 to
the south, with their pins facing the LLR unit. Both stacks are centred on the
core's height with 0.576 um between macros. Every macro origin lies on a
whole number of M4 pitches (0.048 um) from the die's, because only there do
the macros' M4 pins meet the routing tracks. Rows stop 2.16 um from the sides
of a macro and 1.08 um from its top and bottom, which leaves the pin side free
for the 65 pins of a bank and the 211 pins of a register file to fan out.

The ports are placed on the edges below, away from the macro stacks, with
every bus in bit order.

=========  =====  ===========================================================
Edge       Layer  Ports
=========  =====  ===========================================================
West       M4     ``lane_valid``, ``lane_data``, ``lane_last``, ``levels``,
                  ``busy``
East       M4     ``llr_room``, ``out_valid``, ``out_position``,
                  ``out_window``, ``out_last``, ``out_data``
South      M5     ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
=========  =====  ===========================================================

Power grid
----------

The engine has its own grid up to M6, and its M6 straps are its supply pins,
which the top joins from above. The layers are given below.

=======  ========  ========  ====================================================
Layer    Width     Pitch     Use
=======  ========  ========  ====================================================
M1, M2   0.018 um  0.54 um   rails of the standard-cell rows
M5       0.120 um  2.16 um   straps over the standard cells
M5       0.216 um  0.72 um   straps over the macros, joined to their M4 rails
M6       0.288 um  2.16 um   straps and supply pins
=======  ========  ========  ====================================================

Each macro's M4 supply rails are 0.096 um tall, an even multiple of the
0.024 um minimum width that rule M4.W.3 forbids in a shape of its own. Every
via from a macro rail to an M5 strap is therefore one 0.216 x 0.024 um cut
under an M4 landing 0.072 um tall, centred on the rail, so that the landing
lies inside the rail and is legal where the rail is not drawn (the engine
seen from the top). The top's reorder banks are joined the same way.

Port budgets
------------

Every engine port is registered inside the engine and at the top, so the
clock period is shared between the two sides of the boundary. The budgets
below are the delays outside the engine, counted from the mean clock arrival
at the engine's registers. The minimum delay outside is 0 for every port.

===========================================  ==========  ================
Ports                                        Outside     Inside, setup
===========================================  ==========  ================
Lanes, levels, ``llr_room``, ``scan_in``     700 ps      441 ps
LLR words, ``busy``, ``scan_out``            700 ps      441 ps
``rst_n``, ``scan_en``                       400 ps      741 ps
===========================================  ==========  ================

``scan_en`` is held at 0 in the functional mode and at 1 in the shift mode,
so its budget applies when the top times the engine flat.

Scan chains
-----------

Every flop is swapped for the SDFH of its drive in the floorplan step of its
level, so each outline counts the scan area. After a first global placement
the flops of one clock are split by their x position into equal chains, each
walked upwards in rows of 5 um, and stitched from ``scan_in[c]`` to
``scan_out[c]``. The 3,926 flops of an engine form four chains of 981 or 982
flops (run E7).

Once the clock tree is built, each chain keeps its flops and ports and is
stitched again in a new order. Its flops are grouped by the leaf net that
clocks them, the groups are taken nearest first from the chain's input, and
the flops of each group nearest first. A link then crosses between leaf nets
only where a group ends, so it sees no skew between its two flops and needs
no hold buffer at the flow's margin. The stitching along the tree writes the
chains, with every cell in shift order, as a STIL scan plan, and reports the
links that cross between leaf nets in ``reports/scan_links.rpt``.

The top has 20 chains, listed below. Chain 4k + c is chain c of
``u_engine<k>``, which the top only connects to its pins. The top's own
``clk`` flops are split over three chains, so that no top chain is longer
than an engine chain, and its ``hclk`` flops form a chain of their own. A
chain of the top never ends on the first stage of a synchronizer.

==========  ======  ==========================  ======================  ===========
Chains      Clock   Flops                       Length                  Run
==========  ======  ==========================  ======================  ===========
0 to 15     clk     the engines' chains         981 (c = 0, 2) and      E7, F1
                                                982 (c = 1, 3)
16 to 18    clk     the top's ``clk`` flops     708 each                T6, F1
19          hclk    the top's ``hclk`` flops    136                     T6, F1
==========  ======  ==========================  ======================  ===========

The top's ``clk`` flops were one chain of 2,124 in run T5. From run T6 on
the stitching gives three chains of 708 and one of 136, and the chain trace
of the final stage of run F1 found these lengths at both levels. The longest
chain is 982 flops, so a shift load takes 982 cycles.
SDFH has only an inverted output, so every stage of a chain inverts, and a
chain returns its input inverted when it holds an odd number of stages.

Hold repair
-----------

Hold is repaired at both corners from the clock tree on, to a margin above
the 8 ps hold uncertainty of the constraints. Before routing the margin is
12 ps at both levels. Endpoints that hold repair left near its margin in
run G1 lost at most 8.6 ps of hold from global routing to sign-off in the
engine and 5.8 ps at the 99th percentile at the top (``runs/hold.rst``), so
12 ps covers that loss with the margin of the last repair. The last repair
runs on the routed database against extracted parasitics, in the ECO stage
of each level, and keeps the wires of every net whose pins it did not
change, although the router may rewire a few of them beside its new wires.
A round that leaves a miss is followed by another. Its margin is
8 ps in the engine, since hold inside an engine reads 4 to 6 ps worse in
flat timing than alone, and 8 ps at the top, since the routed nets of a
new hold buffer there came out 6.4 ps faster than their estimate. Setup is repaired to a 10 ps
margin, and hold repair inserts a buffer only where its estimate leaves that
setup margin.

Port delays count from the register clock pin nearest the mean clock
arrival, chosen when the SDC is read. A sign-off view holds one corner and
reads the SDC after the extraction, so each corner may count from another
pin than a flow session that holds both. The ECO round therefore reads the
SDC again on its extraction, finds each corner's own pin in a session of
one corner, and moves the minimum port delays by the worst difference over
the corners, so that it judges hold at the ports no later than any sign-off
view does. At the top of run G6, whose round still counted from a pin
chosen before the extraction, the west sample ports met hold in the round
(+3.2 ps) and missed it at sign-off by 8.6 ps at SS and 6.0 ps at FF.
