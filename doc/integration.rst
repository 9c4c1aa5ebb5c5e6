=================================
Rinkite-DET Integration Datasheet
=================================

.. sectnum::

Design
======

Rinkite-DET is the symbol-level max-log-MAP soft detector of the read
channel. The SoC carries one instance of ``det_top``, a hard macro in ASAP7
that contains four hardened engine partitions (``det_engine``, instances
``u_engine0`` to ``u_engine3``) and 32 SRAMs. It takes four sample lanes from
the iteration buffer on its west edge, returns the extrinsic LLRs to the LDPC
decoder on its east edge, and is configured over an AHB-Lite slave on its
south edge. The detector runs on ``clk`` at 850 MHz and moves 8 bits per
cycle, and the registers run on ``hclk`` at 400 MHz, asynchronous to ``clk``.

The die is a rectangle with a keep-out in its north-east corner, where the
SoC places the read channel's process and thermal monitor. The block routes
signals on M1 to M7 and carries its power mesh on M8 and M9 over the whole
die.

The function of every port and register is given in the interface
specification, and the design in the detector specification. This datasheet
gives what the SoC needs to place, connect, time, power and test the block.

Ports
=====

Placement and budgets
---------------------

The ports are listed below by edge, with the span of their pins in um from
the die origin at the south-west corner as run F1 placed them (top-level
DEF of its sign-off run). The exact pin shapes are those of the hand-off
abstract. Budgets are the delays allowed outside the block. They count from
the mean arrival of the clock at the block's own registers, so the SoC's
flop at the far end of a port is taken to be clocked at that time, and its
clock must be balanced to the block's insertion delay (section `Measured
figures`_). The minimum outside delay is 0 for every port.

=========================================  ======  ========================  ======  ==========
Ports                                      Edge    Pins in run F1            Clock   Outside
=========================================  ======  ========================  ======  ==========
``smp_data`` lane 0 (bits 26:0)            west    y 110.84 to 113.34        clk     470 ps in
``smp_data`` lane 1 (bits 53:27)           west    y 219.42 to 221.92        clk     470 ps in
``smp_data`` lane 2 (bits 80:54)           west    y 240.25 to 242.75        clk     470 ps in
``smp_data`` lane 3 (bits 107:81)          west    y 348.83 to 351.32        clk     470 ps in
``smp_valid``                              west    y 223.26                  clk     470 ps in
``smp_ready``                              west    y 223.16                  clk     470 ps out
``rst_n``, ``test_mode``                   west    y 223.45, 223.36          see     see
                                                                             below   below
``scan_en``                                west    y 230.94                  see     see
                                                                             below   below
``clk``                                    west    y 231.04
``scan_in``, ``scan_out`` 0 to 3           west    y 15.13 to 15.80          clk     588 ps
``scan_in``, ``scan_out`` 4 to 7           west    y 123.71 to 124.38        clk     588 ps
``scan_in``, ``scan_out`` 8 to 11          west    y 232.28 to 232.96        clk     588 ps
``scan_in``, ``scan_out`` 12 to 15         west    y 340.76 to 341.44        clk     588 ps
``scan_in``, ``scan_out`` 16 to 18         west    y 12.64 to 13.12          clk     588 ps
``llr_valid``, ``llr_data``                east    y 218.08 to 225.85        clk     590 ps out
``llr_ready``                              east    y 218.08 to 225.85        clk     590 ps in
``hclk``                                   south   x 84.54
``hresetn``, ``hsel``, ``haddr``,          south   x 15.13 to 86.27          hclk    1,000 ps in
``htrans``, ``hwrite``, ``hsize``,
``hburst``, ``hprot``, ``hwdata``,
``hready``
``hreadyout``, ``hresp``, ``hrdata``       south   x 15.13 to 86.27          hclk    1,000 ps out
``scan_in[19]``, ``scan_out[19]``          south   x 16.48 and 85.88         hclk    1,250 ps
=========================================  ======  ========================  ======  ==========

The pin plan keeps each group inside a region of its edge, so a later run
moves pins only within it. Lane k enters level with ``u_engine<k>`` and the
engine's scan pins at its south end, the ``clk`` group sits in the channel
between ``u_engine1`` and ``u_engine2``, the top's ``clk`` chains beside the
south strip, the AHB group between x = 15.12 and 121.50 um, and the LLR port
between y = 15.12 and 242.48 um, below the reorder banks of ``u_engine2``
and ``u_engine3``, which stack under the keep-out.

The timing of the static and asynchronous inputs is given below.

==============  ============================================================
Port            Timing
==============  ============================================================
``rst_n``       asynchronous. Its paths to the two reset synchronizers are
                bounded to 2,352 ps (two ``clk`` periods) with 588 ps
                outside, and it has no hold or removal check.
``test_mode``   static. Held at 0 in functional operation and at 1 in
                shift by case analysis.
``scan_en``     static in functional operation (held at 0). It reaches
                every scan flop and clock gate, and has 588 ps outside.
==============  ============================================================

In the shift mode every port has half the 10 ns shift period outside
(5,000 ps).

Drivers and loads
-----------------

Every input is timed as driven by a ``BUFx4_ASAP7_75t_L``, and every output
as loaded with 5 fF, except the LLR port, which drives 10 fF because it
crosses the channel to the LDPC decoder. Every port except the two clocks
has a buffer inside the block, inserted at placement, so none connects
straight to a flop or a macro. A driver weaker than ``BUFx4`` or a load
above these values must be timed again at the SoC level.

Clocks
======

The two clocks are listed below. They are asynchronous to each other, and
the SoC must not relate them.

=========  =====  ==========  ========  ============  ============  ==================
Clock      Edge   Function    Shift     Setup         Hold          Domain
                                        uncertainty   uncertainty
=========  =====  ==========  ========  ============  ============  ==================
``clk``    west   850 MHz     100 MHz   35 ps         8 ps          detector, engines,
                  (1.176 ns)                                        reorder banks
``hclk``   south  400 MHz     100 MHz   75 ps         8 ps          AHB slave,
                  (2.5 ns)                                          registers
=========  =====  ==========  ========  ============  ============  ==================

Either clock may run below its rated frequency, provided ``clk`` is at least
as fast as ``hclk``.

Each engine builds its own ``clk`` tree from its clock pin, and the top
balances the engines' pins, its own registers and the reorder banks against
the engines' insertion delay. Every path between the domains passes a
two-stage synchronizer or a held copy behind a handshake, and is bounded to
one ``clk`` period (1,176 ps) with no hold check. The insertion delay and
skew of both trees are given in section `Measured figures`_.

Resets
======

Power-up sequence
-----------------

The block has one reset per clock domain, both active low. The sequence below
brings it up from power-on.

1. Start ``clk`` and ``hclk`` with ``rst_n`` and ``hresetn`` low.
   ``smp_ready``, ``llr_valid`` and ``llr_data`` are undefined until just
   after the second rising edge of ``clk``, so the iteration buffer and the
   LDPC decoder must take no beat at the first two edges.
2. Hold ``hresetn`` low until ``hclk`` has made at least two rising edges
   after the fifth rising edge of ``clk``, and release it synchronously to
   ``hclk``. A transfer in the first ``hclk`` cycle after the release is
   served.
3. Write TAPS and QUARTER if the reset values (taps 4, 12, 12, 4 and 64
   windows per quarter) are not wanted.
4. Hold ``rst_n`` low for at least four ``clk`` cycles with ``clk`` running,
   and release it. Its release may come at any time, since it is
   synchronized inside.
5. Wait for STATUS.LOADED, or for ``smp_ready``. The detector asks the
   ``hclk`` side for the register values, loads them and only then raises
   ``smp_ready``. The first beat taken begins a sector.

The load of step 5 passes the ``hclk`` side, so ``hresetn`` must be high
and ``hclk`` running before the detector can take a beat.

Each reset alone
----------------

Either reset may be asserted alone at any time, in mid-traffic too. What it
does is given below. The outcome in every state of the configuration
handshake is given in the interface specification (section Resets).

============  =================================================================
Reset         Effect when asserted alone
============  =================================================================
``rst_n``     ``smp_ready`` and ``llr_valid`` fall just after the second or
              third rising ``clk`` edge after the fall, and no transfer
              completes from the fourth edge on. Every symbol and LLR in
              flight is discarded, and the sector in progress is lost, so
              the iteration buffer and the LDPC decoder must resume at a
              sector boundary. The AHB registers keep their values. After
              the release the detector reloads the current register values
              before it takes a beat.
``hresetn``   The registers return to their reset values and the ``hclk``
              side of the handshake to idle. A pending apply is withdrawn,
              or completes whole if the detector was already loading it.
              The detector keeps running on the configuration that it has
              loaded, and no LLR is lost.
============  =================================================================

In test mode ``rst_n`` bypasses both reset synchronizers, because their
flops are on the scan chains.

Modes and scan
==============

Modes
-----

The block has two modes, set by the pins below. Only these two are
constrained and signed off.

=========  =============  ===========  =========  ======================
Mode       ``test_mode``  ``scan_en``  ``rst_n``  Clocks
=========  =============  ===========  =========  ======================
func       0              0            any        850 MHz and 400 MHz
shift      1              1            1          100 MHz and 100 MHz
=========  =============  ===========  =========  ======================

In the shift mode every clock gate is open through its test enable, which is
``scan_en``. The shift constraints hold ``scan_en`` at 1 on the scan flops'
SE pins and not on the port, because static timing passes no clock through a
clock gate whose test enable is held by case analysis. The clock gates take
``scan_en`` as a timed input, so every flop is clocked in the shift SDC and
in the shift timing models. No capture mode (``test_mode`` at 1 and ``scan_en`` at 0) is
constrained, so the timing of capture cycles rests on the paths of the
functional mode and has not been checked on its own.

Scan chains
-----------

Scan is full. Every flop is a multiplexed scan flop (SDFH), the
synchronizers included, and no chain ends on a synchronizer's first stage.
The 20 chains are listed below. Chain lengths are in flops.

========  ======  =====================================  =======  ==============
Chains    Clock   Flops                                  Length   Run
========  ======  =====================================  =======  ==============
0 to 15   clk     chain c of ``u_engine<k>`` is          981 or   F1, G8
                  chain 4k + c                           982
16 to 18  clk     the top's ``clk`` flops, by x          708      F1, G8
                  position
19        hclk    the top's ``hclk`` flops               137      G8 (136 in
                                                                  F1)
========  ======  =====================================  =======  ==============

Engine chains 0 and 2 hold 981 flops and chains 1 and 3 hold 982, as the
chain trace of each level's final stage found them in runs F1 and G8.
Chain 19 gained the ``hclk`` flop that delays the configuration request
by one edge (commit ``30ddf64``). The top's
2,124 ``clk`` flops are split over three chains, so that no top chain is
longer than an engine chain. The longest chain sets the shift load at 982
cycles, 9.82 us at 100 MHz.

SDFH has only an inverted output, so every stage of a chain inverts and a
chain of odd length returns its input inverted. The exact order of the cells
and the inversion between each pair are given in the STIL scan plan of each
level (section `Hand-off views`_), which the chain stitching writes. The
top's plan holds chains 16 to 19, and each engine chain is the engine plan's
chain of the same index within its engine.

Power
=====

Supply pins
-----------

The block has one supply (``VDD`` and ``VSS``), 0.7 V nominal, and is signed
off from 0.63 V to 0.77 V. Its pins are the M9 straps where they reach the
die edge. The mesh is given below.

=====  ==========  ======  ======  ===========================================
Layer  Direction   Width   Pitch   Position
=====  ==========  ======  ======  ===========================================
M8     horizontal  1.6 um  8 um    VDD centred on multiples of 8 um from the
                                   die origin, VSS 4 um further on
M9     vertical    1.6 um  8 um    as M8
=====  ==========  ======  ======  ===========================================

The pitch is that of one net. Both layers cross the whole die, the keep-out
included.

Bumps
-----

The floorplan lays out the lattice of bumps below, which the SoC's bump plan
must match or improve on. Bump sites are 20 um apart in x and 15 um in y,
centred on the die, and carry VDD and VSS in a checkerboard, so the bumps of
one net are 40 um apart in x and 30 um in y. Every pad is 16 um wide and
covers two M9 straps of its own net, and the static-drop analysis feeds each
bump at four points on those straps, 4 um from its centre in x and y. The
centres of the pads that the floorplan of run F1 wrote are given below.

=====  ==========================  =================================  =====
Net    x (um)                      y (um)                             Bumps
=====  ==========================  =================================  =====
VDD    12, 52, 92, 132             11.94 + 30n, for n from 0 to 14    60
VSS    32, 72, 112, 152            26.94 + 30n, for n from 0 to 13    56
=====  ==========================  =================================  =====

The ten pads at x = 132 and 152 um above y = 296 um lie over the keep-out.
They carry only power, like the mesh under them.

The top's sign-off configuration takes its feed points from this lattice
(commit 06d6ca5), and run F1's final sign-off of the top measured its drop
there.

IR-drop shares
--------------

The static-drop limit of 3% per rail is shared between the levels, because
their drops add. The shares and the power assumed are given below. The
supply is taken as ideal at the bump feed points, so any drop in the
package and the SoC's bumps is outside the 3%.

==============  =====  =================================  ================================
Level           Share  Fed at                             Power assumed
==============  =====  =================================  ================================
``det_top``     2.5%   four points on M9 under each bump  workload activity at 850 MHz,
                                                          1.5 mW per reorder bank, and
                                                          each engine's own run
``det_engine``  0.5%   its M6 supply pins                 workload activity at 850 MHz,
                                                          2 mW per 64x28 bank and 4 mW
                                                          per 64x64 register file
==============  =====  =================================  ================================

The measured drops are in section `Measured figures`_.

Floorplan and keep-out
======================

The die follows from the engine's outline as the detector specification
derives it (section Top-level floorplan). With the engine of 105.84 um by
98.28 um of runs E8 and F1, it is 164.70 um wide
(W) and 443.88 um high (H). The four engines stand as rows from the south, with the sample
lanes entering their west edges and the LLRs leaving their east edges.

The keep-out is the north-east corner, x from 0.8 W (131.76 um) and y from
2H/3 (295.92 um), 32.94 um by 147.96 um. The block places nothing in it and
routes nothing in it on M1 to M7, and none of its pins lies on the keep-out's
stretch of the die edge. Only the VDD and VSS mesh on M8 and M9 crosses it.
The monitor is placed there by the SoC, and its wiring must enter from the
north or the east, because the block leaves no route across its own area on
M1 to M7.

The hand-off abstracts block every layer that each level occupies over its
whole rectangular outline, so the top's abstract blocks the keep-out on M1
to M7, as only the block's M8 and M9 mesh may cross it. An SoC floorplan
that places the monitor in the keep-out must therefore open those blockages
in its copy of the abstract. The block has no rows and no grid below M8
there, and the keep-out check of run G1 found no signal port and no routed
signal shape inside it.

Memories and kit
================

The block places 32 SRAMs of the ASAP7 platform, listed below.

=============================  ==============================  ======
Macro                          Use                             Count
=============================  ==============================  ======
``fakeram7_64x28``             sample and a priori banks       16
``fakeregfile_64x64``          forward-metric stores           8
``fakeram7_64x21``             reorder banks                   8
=============================  ==============================  ======

The new SRAM release withdraws the 128x64 two-port register file. The kit set-up
script (``kit_setup.sh``, run with ``FLOW_HOME`` set and the target folder as
its argument) copies the platform without that shape's LEF, Liberty and
Verilog, and stops if the copy differs from the platform in any other way or
still names the shape. Every view of the block was made from such a copy, and
no netlist, DEF or floorplan script names the withdrawn shape. The SoC must
read the ASAP7 platform from a copy made the same way.

The SRAM Liberty views are typical only (0.7 V, 25 C). The block's timing
derates cells with a typical view only by 10% instead of 5%, and every
figure that rests on these views is an estimate.

Hand-off views
==============

``make handoff`` collects the views below from the final databases and the
sign-off runs of both levels, and rebuilds none of them. The slow corner
(``ss``) is SS at 0.63 V and 100 C with maximum RC, and the fast corner
(``ff``) is FF at 0.77 V and 0 C with minimum RC. The views of release 1.0
were built from the databases and sign-off runs of run G1, and those of
commit ``ec54457`` from run G8.

===========  ======================================  ==============================
Folder       Files                                   Corners and modes
===========  ======================================  ==============================
``gds``      GDS of ``det_top`` and ``det_engine``
``lef``      abstract of each level, every occupied
             layer blocked over the outline (at the
             top the keep-out too, on M1 to M7)
``lib``      timing model of each level              ``ss`` and ``ff``, func and
                                                     shift
``netlist``  netlist of each level, with scan, as
             its sign-off run wrote it
``spef``     parasitics of each level                ``ss`` and ``ff``
``sdc``      constraints of each level, with every   func and shift
             port delay resolved against the final
             clock tree
``scan``     STIL scan plan of each level, written
             at chain stitching
``kit``      kit set-up script
===========  ======================================  ==============================

The timing models carry nominal delays and no source latency, so the SoC
derates them like any other cell, and the top's models include the engines'
models of the same mode and corner. A model gives each output one
clock-to-output arc, taken from the late path, so its early arrival is
optimistic. For the engine's model, flat timing found the early arrival at
the first top load 0.884 of the model's at worst (FF, run G7), and the top's
constraints derate the engine models' early arcs to 0.84. The same holds
for the top's own model, whose factor was not measured: the SoC should time
hold at the block's outputs with an early derate of its own or flat. The
shift models of both levels carry a setup and a hold check on every scan
input and a clock-to-output arc on every scan output, at both corners, which
the read-back requires. The manifest (``manifest.txt``) lists
every file with its size, the run that made it, the commit and its SHA-256,
and the record of one read-back of each view by the tool that consumes it
(OpenSTA, OpenROAD or KLayout), which must be free of errors and warnings.
The constraints source no file and name no path of the build machine.

Latency and throughput
======================

The latency bound is 272 ``clk`` cycles from the input handshake of a symbol
to the output handshake of its LLRs, with ``llr_ready`` held high and no gap
in ``smp_valid`` inside a sector, nor in the 128 beats that follow it once the
first of them is taken. The throughput is at least 7.99 bits per
cycle between the first and last output handshake of back-to-back sectors.
Both are measured by the testbench's workload run (16 sectors of 512 beats
on the reset taps) with ``scripts/latency.sh``, which prints the two figures
and judges them against the locked limits. The results are given below.

===========================  ======  ========  ============  ================
Figure                       Bound   RTL (L1)  Synthesized   Sign-off
                                               netlists      netlists of F1
                                               (L2)          and G1 (L5, G1)
===========================  ======  ========  ============  ================
Worst latency (cycles)       272     269       269           269
Throughput (bits per cycle)  7.99    8.0000    8.0000        8.0000
===========================  ======  ========  ============  ================

The figures come from the runs named, which the run record Workload Latency
and Throughput gives. Run L5 took the netlists with scan of both levels that
the sign-off runs of run F1 wrote, the top's with the engine's in every
engine row, and run G1 repeated it on its own netlists, which are the
netlists that the hand-off takes. The synthesized netlists
have no scan. Netlists are simulated with zero delay.

Measured figures
================

The physical figures of run G1 (release 1.0, equal to those of run F1)
and of run G8 (the hand-off of commit ``ec54457``) are listed below with
their plan or bound. Earlier runs are recorded in the run table.

==============================  ==========  ==================  ============  ============
Figure                          Level       Plan or bound       G1            G8
==============================  ==========  ==================  ============  ============
Die area                        det_engine  at most 10,500 um2  10,402.0 um2  10,402.0 um2
Die area                        det_top     at most 74,500 um2  73,107.0 um2  73,107.0 um2
Utilization of the engine       det_engine  54% start           54.1%         54.0%
                                                                (placed)      (floorplan)
Utilization with macros         det_top     none                62.1%         61.5%
``clk`` insertion delay, SS     det_engine  none                237 ps        237.1 ps
(mean at registers)
``clk`` skew at registers, SS   det_engine  none                28 ps         28.7 ps
``clk`` insertion delay, SS     det_top     none                472.7 ps      430.7 ps
(mean at registers)
``clk`` skew at registers, SS   det_top     none                54.2 ps       51.5 ps
``hclk`` insertion delay, SS    det_top     none                100.8 ps      101.9 ps
``hclk`` skew at registers, SS  det_top     none                10.3 ps       6.9 ps
Setup slack, func, SS           det_engine  0 ps or more        +17.7 ps      +26.3 ps
Setup slack, func, SS           det_top     0 ps or more        +20.3 ps      +8.2 ps
Hold slack, func, FF            det_engine  0 ps or more        +14.7 ps      +9.7 ps
Hold slack, func, FF            det_top     0 ps or more        +22.5 ps      +9.6 ps
Static IR drop, worst rail      det_engine  at most 0.5%        0.31%         0.31%
Static IR drop, worst rail      det_top     at most 2.5%        2.05%         2.04%
==============================  ==========  ==================  ============  ============

The figures come from the sign-off runs of both levels in each run, except
the clock rows, which come from the final stage's clock reports, and the
engine's utilization, which comes from the floorplan check. Every sign-off
run ended in ``SIGNOFF PASS``. The top's IR drop was taken with the feed
points of the current bump lattice. The top's utilization counts cells,
taps and macros over the core. Timing, power and IR-drop figures rest on
the typical-only SRAM views and are estimates.

Releases and repeatability
==========================

Releases are named by commit. The releases so far are listed below.

=======  =========  =====  ==================================================
Release  Commit     Run    Content
=======  =========  =====  ==================================================
1.0      e09f8f6    G1     first sign-off at both levels, with the hand-off
                           views of this datasheet
1.1      not cut    none   hold buffers recovered: chains stitched again
                           along the clock tree, a 12 ps hold margin before
                           routing, the last hold repair on extracted
                           parasitics in an ECO stage at each level that
                           times port hold from each corner's reference
                           pin, no ``optimize_mirroring``, and the engine
                           models' early arcs derated to 0.84 at the top
none     6e46c26    G8     the content of 1.1 with the held copy written
                           one edge before the request and the shift mode
                           held on the scan flops' SE pins; signed off at
                           both levels, hand-off views built at commit
                           ``ec54457``, no release, since the top's setup
                           (+8.2 ps) is below the +10 ps target of 1.1
=======  =========  =====  ==================================================

Release 1.1 keeps the ports, pins, outline, floorplan, scan ports and
chain lengths of release 1.0, and changes the order of the cells in each
chain. A consumer of the STIL scan plans must take them from the release
in use.

A clean rebuild of release 1.0 does not repeat G1 exactly. On G1's inputs
every stage of the top repeated byte for byte under another processor
count, home folder, checkout path, address randomization and libm variant,
except the place and clock-tree stages, whose last step
(``optimize_mirroring``) broke ties by the nets' memory addresses and gave
a few cells other orientations from one run to the next. Routing and the
timing figures after it then differ, as in one rebuild on another machine
(top setup +35.3 ps against G1's +20.3 ps, the same 6,211 hold buffers).
The views of release 1.0 are those built from G1. The flow of release 1.1
has no step known to depend on the process, at the same pinned thread
counts. Two builds of it on one machine gave the same databases byte for
byte through the detailed routing of both levels, and the
engine's ECO round repeated on another thread count. The clean run G7 of
the next commit repeated G6's engine through its ECO round and G6's top
through detailed routing, and its top ECO round wrote run X13's database
again. Runs on other machines were not compared.

Not checked
===========

The items below were not checked, or rest on assumptions that the SoC must
confirm.

* Every timing figure that involves an SRAM rests on typical-only views and
  is an estimate, and so are the power figures, which take the SRAM powers
  assumed in section `IR-drop shares`_ rather than any view.
* Only the functional and shift modes are timed. No capture mode is
  constrained, and no test pattern has been generated or simulated beyond
  the shift of every chain.
* Netlists are simulated with zero delay. No timing simulation with
  back-annotated delays was made.
* The IR-drop analysis is static. Dynamic drop and current density
  (electromigration) were not judged.
* The package and bump drop beyond the feed points, and any coupling between
  the M8 and M9 mesh and the monitor in the keep-out, were not analysed.
* The platform has no antenna rules, so no antenna check was made.
* The abstract has not been tried in an SoC floorplan with the monitor in
  the keep-out.
