========================================
Closure Runs E8, T6, F1, X1 and G1
========================================

.. sectnum::

Runs
====

Run E8 took the engine from its new outline to sign-off (commits 3865a0e
for the flow and fbb18bd for the sign-off run). Run T6 took the top through
detailed routing on the E8 engine (commit c6238f8), and its ECO stage and a
sign-off run were tried on that routed database by hand. Run F1 is ``make
signoff SIGNOFF_ARGS=--record`` in a fresh clone with an empty build folder,
in one invocation. It started at commit 68e3aec, and while the engine was in
detailed routing its checkout was fast-forwarded to commit 33839de, which
changes the top's flow and no input of any engine stage (the stages are
judged by the content of their inputs). F1 needed four invocations (section
`Final runs`_). Run X1 tried the ECO stage's repair path on F1's routed top.
Run G1 is the closure run: ``make signoff SIGNOFF_ARGS=--record`` in one
invocation from a fresh clone of commit d42d9e1 with an empty build folder.
Each class of miss that run T5 left is taken in turn below, with its cause,
its fix and its figures before and after.

Engine outline at 54%
=====================

The engine's outline had been kept from the first synthesis, so the frozen
netlist filled 56.8% of the core less the macros at the floorplan stage. The
core is now derived again from the frozen netlist's 4,938.8 um2 of cells
after scan. The floorplan stage printed the lines below in run E8.

.. code-block:: text

   [INFO FLW-0020] outline: cells after scan 4938.8 um2, macros 819.3 um2, core needed 9965.1 um2
   [INFO FLW-0021] outline: core 103.68 x 96.12 um = 9965.7 um2, standard-cell utilization 54.0%

The width is rounded to the M5 strap pitch. The floorplan check now holds
this floorplan-stage figure to 54 +/- 1% (``runs/checks.rst``). The outlines
of both levels are compared below.

============================  ======================  ======================
Figure                        Before (E7, T5)         After (E8, T6)
============================  ======================  ======================
Engine core                   98.93 x 96.12 um        103.68 x 96.12 um
Engine die                    9,934.9 um2             10,402.0 um2 (goal 10,500)
Floorplan-stage utilization   56.8%                   54.0%
Top die                       159.3 x 443.9 um        164.7 x 443.9 um
Top die area                  70,710 um2              73,107 um2 (goal 74,500)
Channels between engines      10.25 to 10.30 um       10.25 to 10.30 um
East channel                  10.8 um                 10.8 um
============================  ======================  ======================

M4.W.3 at the sample banks
==========================

Cause
-----

pdngen joins each SRAM's M4 supply rail to the M5 straps of the macro grid
with a via whose M4 landing is the crossing of rail and strap. The rails of
both SRAM shapes are 0.096 um tall, so every landing was 0.096 um, and 0.048
um where a rail is clipped next to the bank above (20 vias on each of the
top rails of banks 0, 1 and 2). Rule M4.W.3 allows only odd multiples of the
0.024 um minimum. The engine's own drc draws a black box's LEF pins, so the
landings merged with the rails there and showed nothing. The top's drc takes
the engine's GDS, in which the SRAMs are empty, so the landings stood alone
and run T5 found 3,633 markers. The power grid of run E8 held 1,832 vias of
the 0.096 um kind and 60 of the 0.048 um kind.

Attempts
--------

The first fix (commit 3865a0e) widened each landing to 0.12 um with an M4
shape of its net. The kit's M4 rules on a stream of the engine's power grid
went from 4 M4.W.3 items (both edges of both via kinds) to none. Run E8's
sign-off then failed its drc on 16 markers of M4.AUX.3 ("M4 may not bend") at
the foot of bank 0, its only failing check (27 passed). The widened landing
stood 12 nm outside the rail that the engine's drc draws in, so the merged
shape was a comb.

The second fix (commit f80aaf6) replaces every even-height macro via with one
0.216 x 0.024 um cut under a 0.072 um landing centred on its rail, inside the
rail and legal alone: 1,892 vias in the engine and 1,744 at the top. On the
engine's power grid the kit's M4, M5 and V4 rules found no marker of those
rules, both as streamed and with the 138 SRAM rails drawn in as the engine's
drc draws them.

Why no other landing meets the rule
-----------------------------------

Every other M4 shape of either level is a minimum width tall: the landings of
the core grid's stacked vias (0.104 and 0.092 um wide, 0.024 um tall), the
router's M4 wires and the engine's M4 pins. The only M4 shapes of another
height were the macro landings, and ``fit_via_landings`` stops the flow if it
meets a landing that is no multiple of the minimum. The own rule
``signoff/rules/m4_parity.drc``, which ``[decks] own`` runs over the whole
die at both levels, flags any M4 edge of an even multiple up to 0.48 um. It
gave 4 items on the first power grid and none after either fix.

Coverage by the top's windows
-----------------------------

The top's drc in run F1 ran the deck on 153 windows. The sample-bank stack
of each engine (engine x 1.08 to 15.71 um, y 36.29 to 62.02 um) is met by
windows 28 and 55 in ``u_engine0`` and windows 72 and 86 in ``u_engine2``;
no window met those of ``u_engine1`` and ``u_engine3``. All four rows are
instances of the same engine cell, and the whole-die rule found no M4
landing of even height in any of them, so the class is closed on the top's
run. The engine's own drc met its sample banks in windows 28 and 35.

Slew on engine outputs
======================

Cause
-----

repair_design judges a net by its estimated slew alone, and no wire length
limit was set. After global placement the estimate put the engine outputs of
``u_engine3`` that run 143 to 153 um to the east column at 232 to 255 ps,
under the 320 ps limit, so they stayed unbuffered. In run T5 extraction put
one of them, ``out_position[18]`` (``u_engine3/out_position[0]``), at 375 ps
at SS, and the engine's port budget assumed a load of 5 fF.

Fix
---

Placement now puts a BUFx4 one micron outside every engine output pin that
reaches the top's cells (136 outputs), so each engine output drives one input
within its 5 fF budget. Every repair of the top also splits nets longer than
120 um (``TOP_MAX_WIRE``). The worst five engine-output nets at the top are
listed below, by slew at their loads: before, as the old repair left them on
run T6's placement (placer estimate); after, on the run F1 database with
extracted parasitics at SS.

.. code-block:: text

   before (old repair, T6 placement, estimate)
   u_engine3/out_position[3]  out_position[21]  255.3 ps  152.7 um
   u_engine3/out_position[4]  out_position[22]  254.6 ps  152.3 um
   u_engine3/out_position[5]  out_position[23]  233.5 ps  143.3 um
   u_engine3/out_position[2]  out_position[20]  232.5 ps  142.9 um
   u_engine3/out_position[1]  out_position[19]  232.4 ps  142.9 um

On placed engine views the same nets read 305 ps with the pin buffers alone,
and 138 ps once nets over 120 um were split (27 long nets, 31 repeaters).
After routing in run F1 (final database, the flow's extraction, SS) the
worst five are listed below: each engine pin drives its buffer with 11 to 13
ps of slew, and the net beyond reads at most 227 ps against 320 ps. The
top's sign-off run found no slew, capacitance or fanout miss.

.. code-block:: text

   after (F1, 6_final, extracted, SS)   pin net    load slew   length
   u_engine3/out_data[2]   out_data[62]   11.2 ps    227.2 ps    107.9 um
   u_engine3/out_data[6]   out_data[66]   12.1 ps    200.0 ps    106.7 um
   u_engine3/out_data[12]  out_data[72]   12.1 ps    199.5 ps    106.6 um
   u_engine3/out_data[15]  out_data[75]   13.4 ps    198.3 ps    106.3 um
   u_engine3/out_data[18]  out_data[78]   12.4 ps    168.7 ps    105.4 um

Clock offset across the boundary
================================

The top's tree already gives the engines their internal insertion delay. Each
engine branch is balanced as the latency at the engine's clock pin plus the
midpoint of the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of
the engine's Liberty view, so the engine's port registers and the top's
registers see the same edge. The branch report of run T6 at SS is below.

.. code-block:: text

   slow   clk    det_engine pins (with 216.7 ps inside)   4    471.7    490.5    482.0
   slow   clk    registers, all                        2124    474.3    509.9    485.8
   fast   clk    det_engine pins (with 132.8 ps inside)   4    285.0    299.1    292.0
   fast   clk    registers, all                        2124    253.9    321.4    290.2

The row of engine pins adds the engine's own insertion delay, which the T5
record stated in its heading but not in the row, so the 412 ps read there is
the engines' register arrival, not their pin. Flat timing on run F1's
sign-off netlists puts the engine's port registers between -34.6 and +9.7 ps
from the top's at SS and between -13.4 and +27.8 ps at FF
(``runs/boundary.rst``). The branches are balanced at SS, and the residue
at FF costs 151 of the top's 6,211 hold buffers on paths into the engines.
So the present scheme is kept: a Liberty clock-tree path for the tree
builder would give the same target that the balance loop already reaches.

Scan chain balance
==================

The top's single ``clk`` chain held 2,124 flops, against the engines' 981 and
982. ``TOP_CHAINS`` is now 4 (commit 730a16f): chains 16 to 18 take the
``clk`` flops and chain 19 the ``hclk`` flops. Run T6 stitched them as
below, so the longest chain of the block is an engine's.

.. code-block:: text

   scan_in[16]    scan_out[16]      708
   scan_in[17]    scan_out[17]      708
   scan_in[18]    scan_out[18]      708
   scan_in[19]    scan_out[19]      136

Scan order record
=================

Stitching writes the planned order of each level as a STIL ScanStructures
block (``reports/scan_plan.stil``), and the scan check holds the routed
database to it (``runs/scan.rst``).

ECO stage
=========

``flow/det_top/eco.tcl`` runs between detailed routing and the final stage.
It extracts the routed wires and reads the misses: slew and capacitance
violations, and the worst setup (``scan_en`` held low) and hold slack. A
database without misses passes through unchanged. Otherwise the stage
repairs slew, capacitance, setup and hold, legalizes the new and resized
cells with every other cell locked, and routes again.

The first trial, on run T6's routed top, found the misses below and repaired
them with 6 buffers (3 slew violations at the 15% margin and one long wire)
and 20 hold buffers.

.. code-block:: text

   [INFO FLW-0090] eco: misses before repair: slew 0 cap 0 setup 37.8 hold -1.0

The first version crashed in ``endpoint_violation_count`` after a change of
case analysis, and reads worst slacks now. With the locked legalization no
unchanged cell moved, and 14,368 of the 14,388 signal nets kept their guides
(the other 20 have no wire). The detailed router, given the routed wires of
the untouched nets, still rose from no violation to 175,755 at 30% of its
first pass, as the T5 attempt had reached 162,550. So the cause is neither
lost guides nor moved cells. The second version cleared every signal wire
after the incremental global route and routed all nets inside their guides.
It ended after 2,457 s with no router violation and the flow's figures
below.

.. code-block:: text

   [INFO FLW-0091] eco: misses after the round: slew 0 cap 0 setup 23.3 hold 4.4, 0 routing violations

A sign-off run on that database (final stage and GDS made by hand, engine of
run E8) then failed three checks that the normal flow passed in T5. Setup
missed by 0.6 ps on ``llr_ready`` to ``u_output_stage.data[3]``, through a
hold buffer that the round had put on the port's net. The routing check
found 9,685 Min_Area markers on M2, 719 on M3 and 1,026 of corner spacing on
M2 to M5, which the router had not reported, and lvs found one M2 wire of
the database missing from the GDS.

Run F1's top, whose ECO stage found no miss, failed the same two layout
checks (15,074 routing-check markers, 11,976 of them Min Area on M2, and
three M2 paths missing from the GDS, each where the stream reported "Joining
path ... because of short-edged begin or end segments"). The stage common to
both was the ECO session's own extraction: OpenRCX reorders the routed wires
of the database it extracts, and the stage had then written that database,
so the router's short patches were lost. The same reordering, done before
the round, is the likely cause of the 175,755 violations that the first
trial's router began with on the kept wires; that trial was not repeated.

The stage now runs every extraction in an OpenROAD session of its own
(``flow/det_top/extract.tcl``) on a database that nothing writes back, and
copies a database without misses through unchanged (commit 65b97ca). Every
hold repair of the top keeps the 10 ps setup margin, and the top's hold
margin is 40 ps instead of 25 (commits 41c6150 and 33839de), because routing
took 26 ps of hold from a path repaired to 25 ps at global route in T6.

Run X1 tried the repair path after the fix. F1's routed top
(``6_2_detail_route.odb``) was read with the constraints and F1's
extraction, the hold buffers on the 60 worst hold paths (124 buffers) were
removed by ``remove_buffers`` in a scratch session, and the stage of commit
d42d9e1 ran on the result with 4 threads. Its round is summarized below.

.. code-block:: text

   before  slew 0 cap 0 setup 42.1 hold -55.0
   changed 62 cells
   moved   0 unchanged cells
   touched 120 nets
   cleared 17522 routed nets
   after   slew 0 cap 0 setup 23.4 hold 7.3
   6_3_eco            DRC 0  run time 3948 s

The repair inserted 60 hold buffers and 2 slew buffers. The router went from
4,389 violations after its first pass to none in its fourth, and the antenna
check found none. The final stage and the GDS were then made by the flow's
commands, and ``signoff run signoff/det_top.toml --only
routing,lvs,timing`` on the result passed all ten checks it ran, with F1's
engine:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 451 s
   PASS  routing      6 of 6 items passed, 490 s
   figures: setup_slack_ns=0.001631 hold_slack_ns=0.007274
   SIGNOFF PARTIAL det_top (not signed off): 10 passed

The routing and lvs faults of the T6 trial and of F1's second invocation did
not recur. Setup fell from +20.3 ps (F1's sign-off) to +1.6 ps, because the
round routes every signal net again and not only the touched ones, so an
ECO round costs about 20 ps of setup on this design. drc, ir and the
other checks were not run on X1.

Final runs
==========

Run F1 ran ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit 68e3aec with an empty build folder, from 14:24 UTC. Its first
invocation stopped after 77 minutes in the engine's final stage:

.. code-block:: text

   Error: finish.tcl, 83 scan: the chain from scan_in[1] ends on out_window

With hold now repaired to 20 ps, the register of ``out_window`` drove its port
buffer and, behind a hold buffer, the next scan input, and the chain trace
took the port that it met first. Commit 4405468 makes the trace search the
whole buffer tree for a scan input before a port counts. The same checkout,
fast-forwarded to that commit and then to 03060a0 (the empty pending list),
was continued by a second invocation from 15:44, which kept every stage
before the engine's final one by its stamps. F1 is therefore two
invocations on one build, not the single clean invocation that closure
asks for.

The engine's stages in F1 are summarized below (flow figures, worst of both
corners from the tree on, in ps).

.. code-block:: text

   stage              cells   util   setup   hold
   4_placed           34640   54.1   +62.6
   5_2_cts_repair     38241   58.0   +21.3   +18.3
   6_1_global_route   38263   58.0   +10.2   +20.0
   6_final            76813          +17.7   +14.7   (fill included)

``signoff run signoff/det_engine.toml --record`` ended as below.

.. code-block:: text

   SIGNOFF PASS det_engine: 27 passed; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults, record

The lock check is not applicable in a clone outside the project's folder,
which has no lock folder beside it. The figures are setup +17.7 ps at SS,
hold +14.7 ps at FF, IR drop 0.31%, power 56.5 mW, clock latency 237 ps
with 28 ps of skew, drc clean on 36 of 110 windows with the whole-die M4 rule
clean, coverage 100% and 100%, mutants 100% and 85%. The engine's chains
hold 981, 982, 981 and 982 flops, all 3,926 scan flops.

The top's stages followed. Detailed routing ended clean after 2,518 s, and
the ECO stage found no miss and passed the database unchanged:

.. code-block:: text

   [INFO FLW-0090] eco: misses before repair: slew 0 cap 0 setup 42.1 hold 12.4
   [INFO FLW-0092] eco: no misses, the routed database passes unchanged

The latency report of the final stage is below (rising edge, ps; the engine
rows add the engine's own insertion delay of 216.7 ps at SS and 133.0 ps at
FF).

.. code-block:: text

   corner clock  group                          pins      min      max     mean     skew
   slow   clk    det_engine pins                   4    461.8    486.3    471.8     24.5
   slow   clk    fakeram7_64x21 pins               8    438.3    461.6    452.4     23.3
   slow   clk    registers, all                 2124    444.5    498.2    472.7     53.7
   slow   hclk   registers, all                  136     95.5    105.8    100.8     10.3
   fast   clk    det_engine pins                   4    278.0    294.4    286.5     16.4
   fast   clk    registers, all                 2124    254.0    308.3    282.3     54.2

The top's own chains hold 708, 708, 708 and 136 flops.

The top's sign-off run of the second invocation failed routing (15,074
markers) and lvs (three M2 paths), from the ECO session's extraction
described in section 8, and was stopped during its drc. After commit 65b97ca
the same checkout ran ``make det_top-signoff SIGNOFF_ARGS=--record`` (third
invocation: ECO stage, final stage, GDS and the top's sign-off) and then the
own checks (fourth invocation). The third invocation also streamed the
engine's GDS again, since ``flow/stream.py`` had changed (commit 4d2977d,
exit status only), and its top run passed 27 checks and failed levels,
because no engine run had judged that file. A whole run of the engine on it
and then of the top, with the bump feed points of the current floorplan
(commit 06d6ca5), ended as below.

.. code-block:: text

   SIGNOFF PASS det_engine: 28 passed; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults
   SIGNOFF PASS det_top: 28 passed; not applicable: lock, frozen, antenna,
   rebuilt, faults, record

The top's figures are setup +20.3 ps at SS, hold +22.5 ps at FF, IR drop
2.05% (VDD) against 2.5%, power 264 mW with the engines, clock latency
473 ps and skew 54 ps, no router or drc violation, coverage 100% and 100%,
mutants 96.7% and 85%, and 143,375 cells over both levels. The own checks of
the fourth invocation ended as below.

.. code-block:: text

   PASS flat func  slow  setup WNS 0.016 ns  hold WNS 0.024 ns
   PASS flat func  fast  setup WNS 0.221 ns  hold WNS 0.011 ns
   PASS flat shift slow  setup WNS 2.955 ns  hold WNS 0.040 ns
   PASS flat shift fast  setup WNS 3.549 ns  hold WNS 0.011 ns
   SCAN PASS det_engine: 4 chains in planned order
   SCAN PASS det_top: 20 chains in planned order
   XCHECK PASS: no control output or state unknown from the end of reset through 10 sectors in 2 segments
   PASS keepout: 32.94 x 147.96 um at the north-east corner, 0 faults
   check_floorplan: every rule passed for det_engine
   check_floorplan: every rule passed for det_top
   LATENCY PASS netlist   (269 cycles, 8.0000 bits per cycle)

Wall time: the first invocation ran 77 minutes, the second from 15:44 to
the stop of its top run, and the runs after it about 80 minutes; the whole
took about four hours and twenty minutes on 8 threads beside other work.

Run G1
------

Run G1 ran ``make signoff SIGNOFF_ARGS=--record`` once, in a fresh clone of
commit d42d9e1 under ``/var/cache`` with an empty build folder, on 8 threads
a run. From commit d42d9e1 on, ``make signoff`` runs the engine's sign-off
beside the top's layout and the own checks three at a time. The invocation
started at 19:14 UTC and ended at 22:37 with exit status 0, after 203
minutes. Nothing else was changed in the clone while it ran.

.. code-block:: text

   SIGNOFF PASS det_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS det_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   PASS flat func  slow  setup WNS    0.016 ns  TNS     0.000 ns  hold WNS    0.024 ns  TNS     0.000 ns  (extracted)
   PASS flat func  fast  setup WNS    0.221 ns  TNS     0.000 ns  hold WNS    0.011 ns  TNS     0.000 ns  (extracted)
   PASS flat shift slow  setup WNS    2.955 ns  TNS     0.000 ns  hold WNS    0.040 ns  TNS     0.000 ns  (extracted)
   PASS flat shift fast  setup WNS    3.549 ns  TNS     0.000 ns  hold WNS    0.011 ns  TNS     0.000 ns  (extracted)
   SCAN PASS det_engine: 4 chains in planned order
   SCAN PASS det_top: 20 chains in planned order
   XCHECK PASS: no control output or state unknown from the end of reset through 10 sectors in 2 segments
   PASS keepout_pins: 0 of 331 signal ports inside the keep-out (x from 131.76 um, y from 295.92 um)
   PASS keepout_wires: 17704 routed signal nets, 274791 shapes, 0 inside the keep-out
   check_floorplan: every rule passed for det_engine
   check_floorplan: every rule passed for det_top
   LATENCY PASS netlist

The lock check is not applicable in the clone, which has no lock folder
beside it; it runs in CI and in the release runs. The final databases of
both levels are byte for byte those of F1, and ``runs/signoff.csv`` as G1
wrote it equals F1's, so every figure of section `Final runs`_ stands for
G1 too. The GDS files differ from F1's in their time stamps only, and the
top's layout picture is identical. The ECO stage found no miss (setup
+42.1 ps, hold +12.4 ps) and passed the database through. The flat timing
run gave a port-register skew across the boundary of -34.6 to +9.7 ps at SS
and -13.4 to +27.8 ps at FF, with 6,211 hold buffers in the top.

The stage times of G1 are listed below (start of each, UTC).

==============================  ======
Step                            Start
==============================  ======
Synthesis of both levels        19:14
Engine detailed routing         19:31
Engine sign-off, top floorplan  20:29
Top detailed routing            20:44
Top ECO stage                   21:29
Top sign-off                    21:37
Own checks                      22:14
End                             22:37
==============================  ======

Hand-off views
--------------

``make handoff HANDOFF=...`` ran from the project's checkout at commit
c5d2566 on run F1's databases and sign-off runs, and read each view back:

.. code-block:: text

   OpenSTA  det_engine func netlist: 38261 instances, every loaded driver annotated at both corners, setup 17.7 ps at SS, hold 14.7 ps at FF
   OpenSTA  det_top func netlist: 17382 instances (4 engines), every loaded driver annotated at both corners, setup 24.0 ps at SS, hold 22.5 ps at FF
   OpenROAD det_engine abstract: 105.840 by 98.280 um, 199 signal pins as in its netlist, supply pins VSS and VDD on M6
   OpenROAD det_top abstract: 164.700 by 443.880 um, 331 signal pins as in its netlist, supply pins VSS and VDD on M9
   KLayout  det_top layout: 4 engines placed, each equal to gds/det_engine.gds
   grep     no build-machine path or source command in 14 SDC, LEF and Liberty files

The manifest's commit column is taken from the reflog of the checkout that
runs ``make handoff``, so for F1, built in a clone of its own, it names the
project checkout's commits of those hours rather than F1's.

The views of release 1.0 were built by ``make handoff`` in run G1's own
clone, fast-forwarded to commit e09f8f6 after the run, on G1's databases
and sign-off runs. Its manifest names commit d42d9e1 for every file that G1
wrote (GDS, netlists, SPEF, scan plans) and e09f8f6 for the views that the
hand-off wrote (LEF, Liberty, SDC). Each view was read back as below
(shortened).

.. code-block:: text

   OpenSTA  det_engine func netlist: 38261 instances, every loaded driver annotated at both corners (316 drive nothing), setup 17.7 ps at SS, hold 14.7 ps at FF, scan plan of 4 chains whose 3926 cells are all in it
   OpenSTA  det_engine shift netlist: 38261 instances, every loaded driver annotated at both corners (316 drive nothing), setup 8989.2 ps at SS, hold 17.3 ps at FF
   OpenSTA  det_top func netlist: 17382 instances (4 engines), every loaded driver annotated at both corners (165 drive nothing), setup 24.0 ps at SS, hold 22.5 ps at FF, scan plan of 4 chains whose 2260 cells are all in it
   OpenSTA  det_top shift netlist: 17382 instances (4 engines), every loaded driver annotated at both corners (165 drive nothing), setup 4312.2 ps at SS, hold 17.4 ps at FF
   OpenSTA  det_top func timing model: 331 ports linked in a wrapper, worst setup slack 542.3 ps at SS and 630.1 ps at FF
   OpenROAD det_engine abstract: 105.840 by 98.280 um, 199 signal pins as in its netlist, supply pins VSS and VDD on M6, obstructions on LVTN LVTP M1 M2 M3 M4 M5 M6 RVTN RVTP SLVTN SLVTP
   OpenROAD det_top abstract: 164.700 by 443.880 um, 331 signal pins as in its netlist, supply pins VSS and VDD on M9, obstructions on LVTN LVTP M1 M2 M3 M4 M5 M6 M7 M8 M9 RVTN RVTP SLVTN SLVTP, the keep-out blocked on M1 to M7
   KLayout  det_top layout: 4 engines placed, each equal to gds/det_engine.gds (105.840 by 98.280 um, 378830 own shapes on 13 layers, 517525 instances)
   grep     no build-machine path or source command in 14 SDC, LEF and Liberty files

The top's netlist reads +24.0 ps of setup where its sign-off run reads
+20.3 ps, as in F1's hand-off.

Release runs
------------

``signoff run signoff/det_engine.toml --release`` from the project's
checkout at commit e36da93 and ``signoff run signoff/det_top.toml
--release`` at commit 91c7b33, both on run F1's databases, ended as below.

.. code-block:: text

   SIGNOFF PASS det_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS det_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.0 is commit e09f8f6, which holds run G1's
design and flow (commit d42d9e1) with the hand-off scripts and records that
followed it. ``signoff run signoff/det_engine.toml --release`` and
``signoff run signoff/det_top.toml --release`` ran from the project's
checkout at that commit, on run G1's databases and sign-off runs, side by
side with 6 and 8 jobs, from 22:41 to 23:18 UTC:

.. code-block:: text

   SIGNOFF PASS det_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS det_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both runs include the lock check against the specification's limits and
the record check against G1's figures (17 and 18 items).

