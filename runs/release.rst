========================================
Release 1.1 Runs X2 to X17 and G2 to G7
========================================

.. sectnum::

Changes
=======

Release 1.1 keeps the function, the RTL, the outline, the floorplan and
every limit of release 1.0 (run G1), and takes back the area and power that
hold repair spent without need. G1's hold buffers are placed by endpoint and
cause in ``runs/hold.rst``: at the top the 40 ps margin alone called for
5,470 of 6,211, and in the engine the skew of scan links between leaf nets
for 995 of 2,844. The flow changed as listed below.

==========================  ===========================================  =======
Change                      Where                                        Commit
==========================  ===========================================  =======
Chains stitched again       ``scan_restitch`` in ``flow/scan_replace``   e7845eb
along the tree              ``.tcl``, called by both tree stages
Pre-route hold margin       ``ENGINE_HOLD_MARGIN``, ``TOP_HOLD_MARGIN``  29f2991
12 ps at both levels
Hold buffer count           ``scripts/hold_buffers.tcl``, ``make``       ee47240
                            ``checks-hold``
ECO stage at both levels,   ``flow/eco.tcl``, ``flow/det_*/eco.tcl``     1af0ec4
touched nets routed alone
No ``optimize_mirroring``   both levels' placement and tree stages       f56dfad
Changed nets estimated in   ``flow/eco.tcl``                             32bbb1c
the ECO round
Repeated rounds, router     ``flow/eco.tcl``                             d49ab80
stops read from the log
Fill returned to its site   ``flow/eco.tcl``                             20756cf
and locked                                                               2e26c2e
Top ECO hold margin 8 ps    ``flow/det_top.mk``                          af7614d
Kept nets routed without    ``flow/eco.tcl``                             576614c
the tree's rules
Port hold from each         ``flow/eco.tcl``, ``flow/eco_reference``     b11b62d
corner's reference pin      ``.tcl``
Floorplan check against     ``flow/det_*/*place.tcl``, ``scripts/``      b68a80c
the placement-order plan    ``check_floorplan.tcl``
Engine view's early arcs    ``constraints/det_top.*.sdc``                ee24ac7
derated to 0.84 at the top
==========================  ===========================================  =======

Scan links along the tree
=========================

Chains were stitched at global placement, before the tree, so a link could
join two flops on different leaf buffers or clock gates and see the skew
between them. Each chain now keeps its flops and its ports and is stitched
again once the tree is built. Its flops are grouped by the net on their
clock pins, the groups are taken nearest first from the chain's input, and
each group's flops nearest first. ``reports/scan_links.rpt`` counts the
links that join flops on different leaf nets before and after. The engine
of run G2 gave the figures below.

==========  ===========  ======  =========  =============  ============
Input       Output       Flops   Leaf nets  Across before  Across after
==========  ===========  ======  =========  =============  ============
scan_in[0]  scan_out[0]  981     104        441            103
scan_in[1]  scan_out[1]  982     127        447            126
scan_in[2]  scan_out[2]  981     109        468            108
scan_in[3]  scan_out[3]  982     97         400            96
==========  ===========  ======  =========  =============  ============

A chain cannot cross fewer times than its leaf nets less one, and each
chain reaches that bound. Chain lengths, ports and clocks are unchanged.
The STIL plan is written again by the tree stage, and the finish stage
traces every chain against it. On G1's placed top, the same stitching
brought the links across leaf nets from 1,070 to 237 (chains 16 to 19).

ECO round
=========

The ECO stage makes the last hold repair of each level against extracted
parasitics, between detailed routing and the final stage. At the top it
reads ``6_2_detail_route.odb`` and writes ``6_3_eco.odb`` as before. The
engine now has the same stage between its detailed routing and its final
stage. Both stage scripts (``flow/det_top/eco.tcl`` and
``flow/det_engine/eco.tcl``) load their level and its constraints and call
the round in ``flow/eco.tcl``. Extraction runs in an OpenROAD session of its
own (``flow/extract.tcl``) on a database that nothing writes back.

The round reads the misses of the routed database: slew and capacitance
violations, the worst setup slack with ``scan_en`` held low, and the worst
hold slack. A database with no slew or capacitance violation, setup of 0 or
better and hold at or above the ECO hold margin is copied through unchanged.
Otherwise the round repairs design rules (top only), setup at the level's
setup margin and hold at the ECO hold margin with the setup margin kept.
The repair times every routed net on its extraction and every net that it
changes on a placement estimate.
The new and changed cells are legalized with every other cell locked, and
the stage stops if an unchanged cell has moved.

A net is touched when it is new, when its pins changed, or when it reaches a
new cell or a cell of another master. The wires of the touched nets are
destroyed, incremental global routing gives them new guides, and the
detailed router routes them beside the kept wires of all other nets. A
router stop removes more kept wires and routes again, at most three times
(section `Run G2`_ gives the order), and a round that ends with a miss is
followed by another (section `Rounds`_). An antenna violation gets one
``repair_antennas`` and one more routing before the stage fails. The
settings are listed below.

===========================  ======  ======  =======================================
Setting                      Top     Engine  Use
===========================  ======  ======  =======================================
``*_SETUP_MARGIN`` (ps)      10      10      setup repair, and kept by hold repair
``*_ECO_HOLD_MARGIN`` (ps)   8       8       hold repair, and the pass-through limit
``*_ROUTE_ITERS``            64      64      last detailed-routing pass
===========================  ======  ======  =======================================

The top's ECO hold margin was 5 ps up to run X6 and is 8 ps from run X9 on
(section `Open after X2 and X3`_).

The stage writes ``reports/6_3_eco_round.txt``. It lists the misses before
and after, the cells changed, the nets touched and rerouted, the nets added
after a router stop, the router's violations after each pass, the antenna
result and the run time. It also compares the setup slack of every endpoint
before and after the round. An endpoint is untouched when neither its worst
path before nor its worst path after passes a pin of a rerouted net.

Planted cases
=============

Runs X2 (top) and X3 (engine) plant hold misses on run G1's routed
databases (``6_2_detail_route.odb`` of each level) in the way run X1 did. A
scratch session reads the database with its constraints and G1's
extraction, takes the 60 worst hold paths, and removes their hold buffers
with ``remove_buffers``. It then destroys the wire of every net that the
removal merged, so that the planted database has no open. X1 left those
wires open and routed every net again, which closed them as a side effect.
The planted cases are listed below.

=============================  ==================  ==================
Planted case                   X2 (top)            X3 (engine)
=============================  ==================  ==================
Hold buffers removed           124                 46
Merged nets left without wire  91                  43
Worst hold before removal      +12.4 ps            +14.7 ps
Worst hold after removal       -55.0 ps            -16.3 ps
=============================  ==================  ==================

The hold figures of the scratch session rest on G1's extraction and are
stale after the removal. The stage's own extraction of the planted database
reads -55.1 ps at the top and -23.4 ps in the engine. Each stage ran with
4 threads on a machine shared with other runs, so its run time varies with
the load: pin access at the top took 4:25 minutes in the first X2 round,
3:36 in the second and 2:51 in X1. Every figure rests on the typical-only
SRAM views and is an estimate.

Run X2, top
===========

First round
-----------

The first round at the top ran the stage before two changes that follow
from it. It repaired the planted misses with 68 hold buffers and 2 slew
buffers, and kept the wires of 17,493 of the 17,670 signal nets. The router
went from 309 violations after its first pass to none after its fourth,
with no stop and no antenna violation. Setup, however, fell from +49.1 ps to
-12.7 ps, as the stage's report shows.

.. code-block:: text

   before     slew 0 cap 0 setup 49.1 hold -55.1
   changed    70 cells (70 new, 0 of another master, 0 removed)
   touched    136 nets with new or changed pins, 91 routed nets without a wire at entry
   router     violations after each pass: 309 122 110 0
   after      slew 0 cap 0 setup -12.7 hold 7.4
   6_3_eco    DRC 0  run time 5355 s

The failing path runs from ``llr_ready`` to ``u_output_stage.data[3]``
through two of the new hold buffers, the same path on which run X1 missed
setup by 0.6 ps:

.. code-block:: text

     1    3.9   21.1    8.8 1084.5 ^ llr_ready (in)
     1    5.8   50.4   45.4 1129.9 ^ hold7485/Y (BUFx2_ASAP7_75t_R)
     1    3.7   11.6   31.8 1161.7 ^ wire912/Y (BUFx12f_ASAP7_75t_L)
     2    5.2   45.8   43.1 1204.8 ^ hold7486/Y (BUFx2_ASAP7_75t_R)
                             -12.7   slack (VIOLATED)

The hold repair keeps the 10 ps setup margin, but it judged these nets
without parasitics. A net that the resizer changes loses its extracted
values, and with no estimate in the session it falls back to wire-load
models (``[WARNING EST-0027] no estimated parasitics. Using wire load
models.``). ``llr_ready`` crosses the top from the east edge to the output
stage through a repeater, so the split wire was far slower once routed.
The round now estimates placement parasitics and reads the extraction again
just before the repair, so every routed net keeps its extracted values and
only the changed nets are estimated. The first try of this order, in the
engine, placed the estimate before the fill was removed, and the resizer
stopped with ``[ERROR EST-0104] inconsistent parasitics state``. The
estimate therefore comes after the fill is removed, with no edit between it
and the repair.

The first version also judged untouched setup by the fanout cone of the
rerouted nets. That cone took in 5,520 of the 5,540 constrained endpoints,
so the stage now takes the worst path of each endpoint before and after the
round instead. The same measure, taken on this round by a scratch session,
is below.

.. code-block:: text

   setup untouched: 5378 endpoints, worst +49.1 -> +41.4 ps, largest loss 8.6 ps, losses over 5 ps 226
   setup rerouted: 162 endpoints, worst +79.6 -> -12.7 ps

The untouched endpoints that lost most are the lane registers behind
``smp_valid``. Its wire and pins did not change, but its capacitance rose
from 10.3 to 11.9 fF, and the port's delay from 30.1 to 34.8 ps, from a new
wire routed beside it. The DEF comparison found 17,427 untouched nets with
the same wire and 46 with another, 37 of them clock nets, whose pin vias had
moved along their pins.

Second round
------------

The second round ran the stage as it now stands. With placement estimates
for the changed nets, the hold repair needed 35 hold buffers instead of 68,
and setup held. Its summary is below.

.. code-block:: text

   before     slew 0 cap 0 setup 49.1 hold -55.1
   changed    37 cells (37 new, 0 of another master, 0 removed)
   moved      0 unchanged cells
   touched    73 nets with new or changed pins, 91 routed nets without a wire at entry
   global     0 untouched nets rerouted by global routing
   rerouted   131 nets (3 wires removed by global routing, 0 here), 17506 of 17637 signal nets keep their wires
   added      0 nets after router stops
   router     violations after each pass: 332 121 111 1 0
   antennas   0 nets break the antenna rules
   setup      untouched   5386 endpoints  worst   +49.1 ->   +41.3 ps  largest loss   8.8 ps (u_input_stage.skid_data[76]$_DFFE_PP_/D)
   setup      rerouted     154 endpoints  worst   +79.6 ->   +60.8 ps  largest loss  76.9 ps (u_config.u_request_sync.first_stage$_DFF_P_/SI)
   after      slew 0 cap 0 setup 41.3 hold -1.4
   6_3_eco    DRC 0  run time 3631 s

Most touched nets had no wire to remove, since they are the merged nets of
the planted case or new nets of the hold buffers. The untouched endpoints
lost at most 8.8 ps, again at the lane registers behind the ``smp_*``
ports. One hold miss is left, on the scan input of ``u_config.u_slave``
through one new hold buffer:

.. code-block:: text

     1    3.2    9.2    3.2   60.9 v scan_in[19] (in)
     1    3.7   13.8   16.6   77.5 v hold7455/Y (BUFx2_ASAP7_75t_R)
                15.0    2.1   79.6 v u_config.u_slave.taps[13]$_SDFFE_PN0P_/SI (SDFHx1_ASAP7_75t_L)
                              -1.4   slack (VIOLATED)

The repair left this path at its 5 ps margin on the placement estimate, and
the routed wires came out 6.4 ps faster. Every other hold endpoint is at
+3.7 ps or better. The top's ECO hold margin of 5 ps is therefore too small
for one round on this design, while the engine's 8 ps held in run X3.

The scratch DEF comparison found 17,440 untouched nets with the same wire
and the same 46 with another wire as in the first round, 37 of them clock
nets. Since the same nets changed in both rounds, the change does not follow
the new cells.

Comparison
----------

The three runs on the top are compared below. X1 cleared every signal wire
before routing, and X2 routed only the touched nets beside the kept wires.

================================  ===============  ===============  ===============
Figure                            X1               X2, first        X2, second
================================  ===============  ===============  ===============
Hold before (ps)                  -55.0            -55.1            -55.1
Hold buffers added                60               68               35
Nets rerouted                     all (17,522)     177              131
Router violations after pass 0    4,389            309              332
Passes to no violation            4                4                5
Detailed routing (min)            not recorded     80.5             53.0
Whole stage (s)                   3,948            5,355            3,631
Setup after (ps)                  +23.4            -12.7            +41.3
Worst untouched setup (ps)        not measured     +49.1 to +41.4   +49.1 to +41.3
Hold after (ps)                   +7.3             +7.4             -1.4
Antenna violations                0                0                0
================================  ===============  ===============  ===============

X1 started from F1's routed top, which G1 rebuilt byte for byte, but left
the merged nets open. X2's first round ran on a busier machine than the
second. Passes 0 and 1 of the incremental router
each sweep the whole die and take about as long as a pass of a full route
(25 and 23 minutes at the top, 27 and 24 in the engine), so the round is no
faster than X1's, although its first pass leaves fewer than a tenth of
X1's violations. Setup fell by 7.8 ps in the second round against 18.7 ps
in X1 (X1 started at +42.1 ps, since its merged nets kept their open
wires).

Sign-off of the second round
----------------------------

The final stage and the GDS were made from the second round's database by
the flow's commands, and ``signoff run signoff/det_top.toml --only
routing,lvs,timing`` ran on the result with G1's engine, as for X1. Routing
and lvs passed, and timing failed on the one hold miss above:

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 315 s
           fail hold/func/FF: -0.001378 ns (at least 0), scan_in[19] to u_config.u_slave.taps[13]$_SDFFE_PN0P_/SI; 1 of 5383 endpoints miss, by 0.001378 ns in all
           fail hold/shift/FF: -0.001378 ns (at least 0), scan_in[19] to u_config.u_slave.taps[13]$_SDFFE_PN0P_/SI; 1 of 5379 endpoints miss, by 0.001378 ns in all
   PASS  lvs          7 of 7 items passed, 436 s
   PASS  routing      6 of 6 items passed, 437 s
   figures: wire_length_um=1.5789e+05 period_ns=1.176 setup_slack_ns=0.019961 hold_slack_ns=-0.001378 timed_endpoints=11074 exceptions=15 excepted_endpoints=632 max_delays_ns=13.528
   SIGNOFF FAIL det_top (not signed off): 9 passed; failed: slack

Setup at sign-off is +20.0 ps against G1's +20.3 ps and X1's +1.6 ps, so
routing only the touched nets kept the setup that X1 lost.

Run X3, engine
==============

The engine's round ran the stage as it now stands, apart from the wording
of its ``rerouted`` line. It repaired every hold miss with 35 hold buffers
(``BUFx2_ASAP7_75t_R``) in place of the 46 removed, since its margin is 8 ps
against the 20 ps of the flow's earlier hold repair. No cell was resized or
removed, and no unchanged cell moved. The router kept the wires of 38,260
of the 38,341 signal nets and met no stop. Its summary is below.

.. code-block:: text

   before     slew 0 cap 0 setup 17.7 hold -23.4
   changed    35 cells (35 new, 0 of another master, 0 removed)
   moved      0 unchanged cells
   touched    67 nets with new or changed pins, 43 routed nets without a wire at entry
   global     0 untouched nets rerouted by global routing
   rerouted   81 nets (0 wires destroyed), 38260 of 38341 signal nets keep their wires
   added      0 nets after router stops
   router     violations after each pass: 102 44 44 1 0
   antennas   0 nets break the antenna rules
   setup      untouched   8118 endpoints  worst   +17.7 ->   +17.2 ps  largest loss   2.0 ps (port_levels[16]$_DFF_P_/SI)
   setup      rerouted      64 endpoints  worst  +733.7 ->  +728.3 ps  largest loss  94.7 ps (u_banks.forward_select[0]$_DFF_P_/SI)
   after      slew 0 cap 0 setup 17.2 hold 8.4
   6_3_eco    DRC 0  run time 4485 s

Incremental global routing had already removed the wires of the touched
nets, so the stage itself destroyed none. The summary line now counts both.
The 81 rerouted nets are the 67 touched nets and the 43 merged nets of the
planted case, 29 of which are among the touched ones. Of the 8,118 endpoints
whose worst path passes no rerouted net, none lost more than 2.0 ps of setup
and 61 lost more than 1 ps. The 64 endpoints behind rerouted nets are the
repaired hold paths, mostly scan inputs, whose setup slack is large.

A scratch comparison of the DEF before and after the round found 38,229
untouched nets with the same wire, piece for piece, and 27 with another
wire, 15 of them clock nets. In the clock nets the via onto a cell pin
moved along the pin and the short wire to it followed. A few signal nets
were rerouted over some microns, since from pass 2 on the router may
reroute a kept net beside a violation. Their effect is inside the
figures above, which come from the extraction after the round.

The run times of the stage are listed below (minutes).

==============================  =======
Step                            Time
==============================  =======
Pin access                      9:52
Pass 0 (kept wires left alone)  27:01
Pass 1 (kept wires left alone)  24:17
Passes 2 to 4                   4:27
Whole stage                     74:45
==============================  =======

Sign-off of run X3
------------------

The engine's final stage and GDS were made from X3's database in the same
way, and ``signoff run signoff/det_engine.toml --only routing,lvs,timing``
passed all ten checks it ran:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 85 s
   PASS  slack        36 of 36 items passed, 467 s
   PASS  routing      6 of 6 items passed, 578 s
   figures: wire_length_um=1.7298e+05 period_ns=1.176 setup_slack_ns=0.017192 hold_slack_ns=0.00836 timed_endpoints=16364 exceptions=2 excepted_endpoints=0
   SIGNOFF PARTIAL det_engine (not signed off): 10 passed

Setup at sign-off is +17.2 ps against G1's +17.7 ps, and hold +8.4 ps
against +14.7 ps, at the ECO margin. The engine then holds 2,833 hold
buffers (G1's 2,844, less 46 removed, plus 35).

Open after X2 and X3
====================

The items below were open after runs X2 and X3. The first and the fourth
led to the changes of sections `Run G2`_ and `Rounds`_.

- The top's round leaves one hold miss of -1.4 ps at its 5 ps margin
  (``TOP_ECO_HOLD_MARGIN``), from a 6.4 ps gap between the placement
  estimate of a new hold buffer's nets and their routed extraction. A margin
  above that gap (8 ps, as in the engine) or a second round after the first
  would cover this case. Neither was run.
- The router's passes 0 and 1 sweep the whole die, so a round costs about
  two full routing passes (about 50 minutes at the top and in the engine on
  4 threads) whatever the number of touched nets.
- Some untouched nets get another wire: 46 at the top (37 clock nets) and
  27 in the engine (15 clock nets). Their effect is in the figures after the
  round.
- No router stop occurred in either run, so the path that removes kept
  wires and routes again was not exercised. No antenna
  violation occurred, so ``repair_antennas`` and its second routing were not
  exercised either. A database without misses was not run through the new
  stage.
- Sign-off ran only routing, lvs and timing, on the second top round and on
  X3. drc, antenna, ir, power and the other checks were not run, and flat
  timing of the two levels together was not run.

Run X4, engine in the flow
==========================

Run X4 ran the engine's ECO stage of commit 1af0ec4 on a development build
of the engine with the new stitching and margins, routed by the flow
(``optimize_mirroring`` still in place). The routed engine had +23.2 ps of
setup and +7.8 ps of hold against extracted parasitics, so the round
repaired one endpoint below its 8 ps margin. The first try of that commit
stopped in the hold repair:

.. code-block:: text

   [INFO FLW-0090] eco: misses before repair: slew 0 cap 0 setup 23.2 hold 7.8
   [ERROR EST-0104] inconsistent parasitics state

A second try with commit 32bbb1c inserted one hold buffer and was stopped
by hand during routing, to free cores for run G2.

Run G2
======

Run G2 is ``make signoff SIGNOFF_ARGS=--record`` in one invocation from a
fresh clone with an empty build folder, 8 threads a run. A first start at
commit f56dfad was stopped by hand after 45 minutes, in the engine's
detailed routing, because run X4 had just shown that the engine's ECO round
of that commit stopped with ``EST-0104``. G2 then started again at commit
32bbb1c at 05:42 UTC. The engine's stages gave the figures below.

==========================  ===================  ==========================
Stage                       Hold buffers added   Worst slack, setup and hold
==========================  ===================  ==========================
Tree (``5_2_cts_repair``)   1,086                +15.9 and +12.0 ps
Global route                13                   +11.0 and +12.0 ps
Detailed route              none                 +26.4 and +6.3 ps
                                                 (extracted, ECO stage)
ECO round                   1                    not finished
==========================  ===================  ==========================

``scripts/hold_buffers.tcl`` on G2's routed engine
(``6_2_detail_route.odb``) and on G1's final engine gives the classes
below.

=================  ==============  ==============
Class              G1, final       G2, routed
=================  ==============  ==============
scan link          1,301           94
scan and logic     507             25
flop data          826             760
SRAM pin           114             123
gate input         96              97
total              2,844           1,099
area               207.4 um2       80.1 um2
=================  ==============  ==============

The scan links account for most of the change: 1,808 buffers served a scan
input in G1 and 119 do in G2. The flop data class is nearly unchanged,
since 728 of its buffers in G1 sat on the input registers behind the west
ports, whose minimum input delay is 0 ps, and the lower margin saved only
part of them.

The ECO round repaired the one endpoint below its 8 ps margin and then
stopped in the router's second pass, at 07:45 UTC, after 2 hours 3
minutes:

.. code-block:: text

   [ERROR DRT-1231] Pin u_llr.tail_stage6\[13\]\[5\]$_DFF_P_/SI does not have access point
   Error: eco.tcl, 27 eco: the router stopped on no untouched routed net: DRT-1231

The round looked for a net name in the Tcl error message, which holds only
the message number, and the pin's own net had been touched, so no wire was
removed and the stage failed. G2 therefore did not reach the top, and
release 1.1 has no clean run yet. The round now reads the router's error
line from its log and, on each stop, removes more kept wires before it
routes again: the untouched nets on the named cell, then those on every cell
within 2 um, and last every signal wire, as the round of release 1.0 did.

Runs X5 and X6
==============

Run X5 ran the engine's ECO stage of commit d49ab80 (without repeated
rounds) on G2's routed engine, with 8 threads. The round repaired the same
endpoint with one hold buffer, met the same router stop, removed the wires
of the five nets on the named cell and routed again. The stop did not
recur, but the router then held 51 violations for 40 passes and the stage
failed on them. Its summary is below.

.. code-block:: text

   before     slew 0 cap 0 setup 26.4 hold 6.3
   changed    1 cells (1 new, 0 of another master, 0 removed)
   touched    2 nets with new or changed pins, 0 routed nets without a wire at entry
   rerouted   2 nets (0 wires destroyed), 36604 of 36606 signal nets keep their wires
   added      5 nets after router stops clknet_leaf_73_llr_clock _02631_ {u_llr.tail\[185\]} net1578 _00174_
   router     violations after each pass: 52 51 stop 145 103 110 51 51 51 ... 51
   setup      untouched   8175 endpoints  worst   +26.4 ->   +26.3 ps  largest loss   1.2 ps (u_llr.channel_stage5[7]$_DFF_P_/D)
   after      slew 0 cap 0 setup 26.3 hold 9.7
   6_3_eco    DRC 51  run time 3619 s

Fifty of the markers are metal spacing and one a short, each between a kept
clock wire (``llr_clock``, ``delaynet_1_clk``, ``delaynet_3_clk`` and
others) and VSS. G2's routed engine had none, and the round touched two
nets only. The cause was first taken to be the round's new fill, and every
fill cell that no new or changed cell overlaps now goes back to its own
site. Run X8 showed that cause to be wrong: the markers came back with the
fill in place. Section `Runs X7 to X12`_ gives the cause found afterwards,
the clock root nets' non-default rule.

Run X6 ran the top's stage of commit d49ab80, with repeated rounds, on the
database of X2's second round (hold -1.4 ps). Its first round inserted five
hold buffers, and its router read 67, 61 and 61 violations after its first
three passes when the session ended. Whether a second round was needed was
not seen.

Rounds
======

The second round of run X2 left one hold miss of -1.4 ps, where the routed
wire came out 6.4 ps faster than the estimate that the repair used. A round
that ends with a setup or hold miss is now followed by another round on its
own routed database, with its own extraction, at most three rounds in all,
and a miss after the third stops the stage. Each round appends its lines to
``reports/6_3_eco_round.txt``.

The message of commit 32bbb1c gives 1.0 ps as the largest setup loss of
untouched endpoints in X2. That figure came from the first measure, which
counted only 20 of 5,540 endpoints as untouched. The losses are 8.6 ps and
8.8 ps in X2's two rounds and 2.0 ps in X3.

Runs X7 to X12
==============

Runs X7, X8, X11 and X12 read G2's routed engine, and X9 and X10 the
database of X2's second round at the top, each in a scratch folder with
the named commit's stage.

Run X7 (commit 20756cf, 8 threads) repaired the one endpoint below the
margin with one hold buffer (setup +26.4 ps and hold +6.3 ps before), and
then ``check_placement`` failed with ``DPL-0033`` on 38,971 overlaps. The
filler step reused the cell list of the last legalization, which did not
hold the fill returned to its sites, and placed new fill over it. The
round now locks the returned fill, legalizes once more with every cell
locked, and fills the remaining gaps with filler masters only (commit
2e26c2e).

Run X8 (commit 2e26c2e, 8 threads) added the same hold buffer and placed no
new fill. The router read 52 violations after its first pass and 51 after
its second, the same markers as X5, so the fill had not caused them. The
run was stopped by hand after the router stop on
``u_llr.tail_stage6[13][5]/SI`` had been handled (five wires removed), to
free memory.

The 51 markers all touch kept wires of the clock tree's root nets. The tree
stage routes those nets with non-default rules (``CTS_NDR_0`` to
``CTS_NDR_5``), and run X12 listed the 15 nets in G2's routed engine that
carry one; they are the nets of X5's markers (``clk``, ``clk_regs``,
``forward_clock``, ``backward_clock``, ``llr_clock``, ``delaynet_1_clk``
to ``delaynet_3_clk`` and their ``clknet_0`` nets). The ECO session reads
the database without the rules' spacing in the router's view, so the kept
wires are checked at default spacing against the rails and marked. X12
removed the rules from those nets of the unchanged database and ran one
router pass (``-droute_end_iter 1``, 8 threads): no violation after it, in
848 s. A control pass with the rules kept on the same database was not run;
X8's first pass, with one buffer more, read 52. The round now removes the
rule of every kept net before it routes (commit 576614c), and the summary
line counts them. The kept wires stay where the tree stage put them, so
their width and spacing at the time of routing are unchanged.

Run X11 (commit 576614c, 6 threads) read 2 violations after the router's
first pass, against 52 in X8. The machine was restarted before its later
passes, and its result is lost.

Run X9 (commit af7614d, top ECO hold margin 8 ps, 4 threads) found 16
endpoints below the margin on X2's second round and added 15 hold buffers.
Its router read 68 and 61 violations after its first two passes, the
pattern of X6, and it was stopped by hand. Run X10 (commit 576614c, same
input) was stopped by hand before routing, to free memory for X11 and the
clean run.

The summary of these runs is below.

=====  =======  =========  ====================================  ==========
Run    Level    Commit     Router violations after each pass     End
=====  =======  =========  ====================================  ==========
X7     engine   20756cf    not reached                           DPL-0033
X8     engine   2e26c2e    52, 51                                by hand
X9     top      af7614d    68, 61                                by hand
X10    top      576614c    not reached                           by hand
X11    engine   576614c    2                                     restart
X12    engine   probe      0 (one pass, rules removed)           one pass
=====  =======  =========  ====================================  ==========

Clean runs G3 to G6
===================

Runs G3 (commit 20756cf) and G4 (commit af7614d) were clean runs started
beside X7 and X8 and stopped by hand in the engine's detailed routing when
those runs showed the fault of the commit. Up to there each matched G2
stage for stage: 1,086 hold buffers from the tree stage and 13 more at
global routing. Run G5 (commit 576614c) was in the engine's detailed
routing when the machine was restarted, which also cleared the build
folders of every run above. Run G6 is the clean run of commit 576614c
started after the restart.

Run G6
======

Run G6 is ``make signoff SIGNOFF_ARGS=--record`` in one invocation from a
fresh clone of commit 576614c with an empty build folder, 8 threads a run,
from 11:06:53 to 14:31:37 UTC (205 minutes), exit status 2. The engine
signed off and the top missed hold at sign-off, so the own checks did not
run. The verdict lines are below.

.. code-block:: text

   SIGNOFF PASS det_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   FAIL  slack        30 of 36 items passed, 74 s
           fail hold/func/SS: -0.008591 ns (at least 0), smp_data[29] to u_input_stage.skid_data[29]$_DFFE_PP_/D; 14 of 5383 endpoints miss, by 0.03947 ns in all
           fail hold/func/FF: -0.005991 ns (at least 0), smp_data[35] to u_input_stage.skid_data[35]$_DFFE_PP_/D; 21 of 5383 endpoints miss, by 0.08521 ns in all
   SIGNOFF FAIL det_top (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, faults, record

The engine matched G2 stage for stage up to its ECO round: 1,086 hold
buffers from the tree stage, 13 at global routing, and setup +26.4 ps and
hold +6.3 ps on the extraction of the routed database. Its ECO round
repaired the one endpoint below its 8 ps margin with one buffer, kept the
wires of 36,604 of 36,606 signal nets, routed the 15 kept clock root nets
without their non-default rules, and met no router stop. The router read
2, 1, 1 and 0 violations after its passes, the untouched endpoints lost at
most 0.1 ps of setup, and the stage took 1,278 s. Engine sign-off gave
setup +26.3 ps at SS, hold +9.7 ps at FF, 5,140.7 um2 of cells and
56.19 mW. The times of the stages, from the logs' dates, are below.

==========================  ==========  ==========
Stage                       Engine      Top
==========================  ==========  ==========
Synthesis to global route   17 min      12 min
Detailed routing            51 min      37 min
ECO round                   21 min      25 min
Final stage and views       4 min       4 min
Sign-off                    21 min      34 min
==========================  ==========  ==========

The top's ECO round found setup +16.5 ps and hold -9.1 ps on its
extraction, added 21 hold buffer cells (11 insertions of the resizer) and
5 slew buffers, kept the wires of 11,943 of 11,994 signal nets, and ended
with setup +16.8 ps and hold +3.2 ps (router 137, 1, 0). Top sign-off gave
setup +30.9 ps at SS, 1,822.5 um2 of cells and 262.6 mW, but found 21 hold
misses at FF and 14 at SS, all on the input registers behind the west
sample ports ``smp_data``, whose minimum input delay is 0 ps.

The SDC counts each port's delay from the register clock pin nearest the
mean clock arrival (``at_mean_arrival``), chosen when the SDC is read. The
ECO session read the SDC before the extraction, with both corners loaded,
while a sign-off view holds one corner and reads the SDC after the
extraction. Scratch sessions on G6's final top showed each choice; the
table gives the hold slack in ps from ``smp_data[29]`` at SS or slow and
from ``smp_data[35]`` at FF or fast.

==============================  ==================================  =======  =======
Session                         Reference pin of ``clk``            Slow     Fast
==============================  ==================================  =======  =======
SDC first, both corners (ECO)   ``g_levels[0].copy[103]``           +18.9    +10.7
Extraction first, both          ``u_reorder.read_bank``             -22.6    +2.9
corners (final stage)
Extraction first, slow only     ``g_levels[3].copy[51]``            -8.6
Extraction first, fast only     ``u_output_stage.entries[0][71]``            -6.0
Sign-off, SS and FF views       ``g_levels[3].copy[51]`` at SS      -8.6     -6.0
==============================  ==================================  =======  =======

The one-corner sessions of the flow reproduce sign-off exactly, and no
session that holds both corners can, since a port delay has one reference
pin for both. The ECO round now reads the SDC again on its extraction,
finds each corner's pin in a session of one corner
(``flow/eco_reference.tcl``), and moves each minimum input delay by the
most negative difference of those pins' arrivals from its own pin's, and
each minimum output delay by the most positive, so that it times hold at
the ports no later than any sign-off view (commit b11b62d).

The hold buffers of G6's final databases, counted by ``make checks-hold``
in G6's folder after the run, are below.

==================  ================  ================
Class               Engine            Top
==================  ================  ================
scan link           94                73
scan and logic      25                1
flop data           760               37
SRAM pin            123               94
engine boundary     0                 1
gate input          98                287
total               1,100 (80.2 um2)  493 (35.9 um2)
==================  ================  ================

Runs X13 and X14
================

Run X13 ran the top's ECO stage of commit b11b62d on G6's routed top
(``6_2_detail_route.odb``) with 8 threads, and X14 the engine's stage on
G6's routed engine with 6 threads. The port lines of their round reports
are below.

.. code-block:: text

   X13  ports  clk from u_output_stage.occupancy[2]$_SDFF_PN0_/CLK, other corners' pins slow +14.1, fast -9.8 ps
   X13  ports  hclk from u_config.u_slave.error_second$_DFF_P_/CLK, other corners' pins slow +0.1, fast -0.1 ps
   X13  ports  192 minimum input and 136 minimum output delays moved
   X14  ports  clk from u_backward_bmu.total_stage3[22][5]$_DFF_P_/CLK, other corners' pins slow -0.4, fast +0.3 ps
   X14  ports  164 minimum input and 34 minimum output delays moved

At the top the round's own pin is 9.8 ps later than the fast view's at
fast, so the inputs move by 9.8 ps, and 14.1 ps earlier than the slow
view's at slow, so the outputs move by 14.1 ps. Each move holds at both
corners, so the round is pessimistic by the sum at the other corner. The
round then read hold -59.2 ps on 239 endpoints, added 154 hold buffer cells
(50 insertions) and 5 slew buffers, kept the wires of 11,809 of 12,127
signal nets, and ended with setup +15.5 ps and hold +3.2 ps (router 172, 6,
4, 0; 1,709 s). The untouched endpoints lost at most 7.8 ps of setup.

In a copy of G6's folder with X13's database in place, the top's final
stage and stream ran by hand. ``signoff run signoff/det_top.toml --only
slack`` then passed all 36 items: setup +29.6 ps at SS, hold +3.2 ps at FF
and +23.3 ps at SS. A second run, ``--only
routing,lvs,power,electrical,parasitics,drc``, after the stream was written
again, passed all six: no router or deck violation, 262.6 mW. The final top
holds 626 hold buffers (45.6 um2) by ``scripts/hold_buffers.tcl`` and
1,832.2 um2 of cells by the final stage's report, against G1's 6,211 and
2,238 um2. The other checks of the top were not run on X13.

In the engine the three sessions' pins lie within 0.4 ps, and X14's round
wrote a database byte for byte equal to G6's ECO output, on 6 threads
against G6's 8. The clean run of commit b11b62d is therefore expected to
repeat G6's engine and to differ at the top from its ECO round on.

Run G7
======

Run G7 is ``make signoff SIGNOFF_ARGS=--record`` in one invocation from a
fresh clone of commit a640897 with an empty build folder, 8 threads a run,
from 16:49:06 to 20:44:28 UTC (235 minutes), exit status 2. Both levels
signed off. Two of the own checks failed, so release 1.1 was not cut on it.
The verdict lines and the own checks' lines are below.

.. code-block:: text

   SIGNOFF PASS det_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS det_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   PASS flat func  slow  setup WNS    0.009 ns  TNS     0.000 ns  hold WNS    0.014 ns  TNS     0.000 ns  (extracted)
   FAIL flat func  fast  setup WNS    0.190 ns  TNS     0.000 ns  hold WNS   -0.004 ns  TNS    -0.007 ns  (extracted)
   PASS flat shift slow  setup WNS    2.894 ns  TNS     0.000 ns  hold WNS    0.023 ns  TNS     0.000 ns  (extracted)
   FAIL flat shift fast  setup WNS    3.510 ns  TNS     0.000 ns  hold WNS   -0.004 ns  TNS    -0.007 ns  (extracted)
   FAIL chains: 4 chains (0 clk 981, 1 clk 982, 2 clk 981, 3 clk 982), ... 4 faults {chain 0 leaves the scan plan at stage 0} ...
   FAIL chains: 4 chains (16 clk 708, 17 clk 708, 18 clk 708, 19 hclk 136), ... 4 faults {chain 16 leaves the scan plan at stage 0} ...
   SCAN PASS det_engine: 4 chains in planned order
   SCAN PASS det_top: 20 chains in planned order
   XCHECK PASS: no control output or state unknown from the end of reset through 10 sectors in 2 segments
   PASS keepout_pins, PASS keepout_wires, every other check_floorplan rule passed at both levels
   HOLD_BUFFERS det_engine 1100
   HOLD_BUFFERS det_top 626
   LATENCY PASS netlist

The engine's rows of ``runs/signoff.csv`` were renewed from G7 (commit
f8b71c6), and ``signoff run signoff/det_engine.toml --release`` on G7's
engine in the project folder then passed 29 checks, the lock and the record
included (``SIGNOFF PASS det_engine: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults``). The top's rows still give G1, since G7
is not the release.

Every database of G7 through the engine's final stage and the top's
detailed routing was equal (md5) to G6's, and the top's ECO output was equal to run
X13's, so G7 repeats G6 and X13 exactly. The times of the stages, from the
logs' dates, are below.

==========================  ==========  ==========
Stage                       Engine      Top
==========================  ==========  ==========
Synthesis to global route   15 min      15 min
Detailed routing            51 min      38 min
ECO round                   28 min      32 min
Final stage and views       4 min       4 min
Sign-off                    21 min      28 min
Own checks                  14 min      the same
==========================  ==========  ==========

The own checks of both levels ran together after the top's sign-off, in
14 minutes.

The figures of G7 against G1 are below. Slack is the sign-off's, setup at
SS and hold at FF; hold buffers are counted by ``make checks-hold``.

=====================================  ====================  ====================
Figure                                 G1                    G7
=====================================  ====================  ====================
Hold buffers, engine                   2,844 (207.4 um2)     1,100 (80.2 um2)
Hold buffers, top                      6,211                 626 (45.6 um2)
Setup slack, engine and top (ps)       +17.7 and +20.3       +26.3 and +29.6
Hold slack, engine and top (ps)        +14.7 and +22.5       +9.7 and +3.2
Flat hold at FF (ps)                   +11                   -4.2 (failed)
Flat setup and hold at SS (ps)         +16 and +24           +9 and +14
Cell area, engine and top (um2)        5,268 and 2,238       5,140.7 and 1,832.2
Power, engine and top (mW)             56.5 and 264.2        56.19 and 262.65
Wire length, engine and top (um)       172,971 and 157,932   170,628 and 150,027
Static IR drop, engine and top         0.31% and 2.05%       0.31% and 2.04%
=====================================  ====================  ====================

The chains rule of ``scripts/check_floorplan.tcl`` checks the placed
database against ``reports/scan_plan.stil``. Since the tree stages stitch
the chains again and write that file anew, the placed order no longer
matched it at either level. G6 had not reached the own checks, so this was
first seen in G7. The placement stages now write their plan to
``reports/scan_plan_placed.stil``, which the rule reads, and the tree
stages keep writing the final plan (commit b68a80c).

Flat timing at FF failed hold by 4.2 ps from ``u_engine0/u_llr.result[4]``
to the write data of reorder bank ``g_lane[0].g_bank[1]``, where the top's
sign-off with the engine's timing view found +18.3 ps. A second endpoint of
the same output missed by 2.7 ps. Timed from the top's clock buffer that
drives each engine's clock pin, the two paths compare as below (ps, FF).

==============================  ===========  ===========
Point                           View         Flat
==============================  ===========  ===========
``clkbuf_u_engine0_pin/Y``      146.8        145.1
``u_engine0/out_data[4]``       328.8        306.8
Data at the bank                398.3        375.8
Hold slack                      +18.3        -4.2
==============================  ===========  ===========

The view gives each output one clock-to-output arc, the late one, so hold
at the top is timed with the late path: 190.2 ps for ``out_data[4]``
against 180.3 ps on the engine's own earliest path. The engine's first
clock buffer, driven in the view session from an ideal port, also reads
about 10 ps slower than in context. Measured over all 116 engine outputs at
their first top load, flat arrival from the clock buffer was 0.884 to 0.951
of the view's at FF (11 to 21 ps earlier) and 0.903 to 0.961 at SS (15 to
30 ps earlier). The top's SDC now derates the view's early arcs to 0.84
(0.95 x 0.884), so that the top's flow and sign-off time hold across the
boundary no later than flat timing (commit ee24ac7). With it, an sta
session of the top with the views on G7's sign-off netlist and parasitics
reads -2.6 ps on the failing path, 1.6 ps above flat, from the slower
downstream slews of the view's driver model; the ECO round's 8 ps hold
margin covers that. The table's times come from sta sessions of the same
kind, with the clock path expanded.

Runs X15 and X16
================

Run X15 ran the top's ECO stage on G7's routed top (``6_2_detail_route.odb``)
in a copy of G7's folder with the constraints of commit ee24ac7, 8 threads,
followed by the final stage and the stream by hand. The round read the
same port offsets as X13 (slow +14.1, fast -9.8 ps) and hold -59.2 ps on
254 endpoints (X13: 239), added 177 hold buffer cells (63 insertions) and
5 slew buffers, kept the wires of 11,791 of 12,145 signal nets, and ended
with setup +16.8 ps and hold +3.2 ps (router 209, 8, 4, 0; 1,441 s). The
untouched endpoints lost at most 7.6 ps of setup. ``signoff run
signoff/det_top.toml --only slack,parasitics`` then passed both checks:
setup +30.9 ps at SS and hold +3.2 ps at FF, with +20.4 ps on the bank
input that flat timing had failed in G7. Flat timing on X15's sign-off
netlist and parasitics, with G7's engine, passed in both modes at both
corners, as below.

.. code-block:: text

   PASS flat func  fast  setup WNS    0.191 ns  TNS     0.000 ns  hold WNS    0.002 ns  TNS     0.000 ns  (extracted)
   PASS flat func  slow  setup WNS    0.010 ns  TNS     0.000 ns  hold WNS    0.010 ns  TNS     0.000 ns  (extracted)
   PASS flat shift fast  setup WNS    3.510 ns  TNS     0.000 ns  hold WNS    0.003 ns  TNS     0.000 ns  (extracted)
   PASS flat shift slow  setup WNS    2.895 ns  TNS     0.000 ns  hold WNS    0.023 ns  TNS     0.000 ns  (extracted)

The worst flat hold at FF is now +1.6 ps from ``scan_in[17]`` into
``u_config.u_load.loaded``, the same as in G7, where the top's sign-off
reads +12.3 ps: flat timing takes the port delays' reference pin from the
registers of both levels (251.5 ps into the tree at FF). The engine-to-top
boundary of ``u_engine0`` reads +9.6 ps (G7: -4.2 ps). X15's final top
holds 644 hold buffers (46.9 um2) by ``scripts/hold_buffers.tcl``, 18 more
than G7's, 14 of them on reorder bank pins, and 1,833.6 um2 of cells by
the final stage's report. The other checks of the top were not run on X15.
In a clean run the derate also reaches the top's placement, tree and
global-route repairs, so its databases will differ from X15's.

Run X16 checked commit b68a80c on a copy of G7's folder: ``make
det_engine-check`` and the top's floorplan check ran the placement stages
of both levels again, which wrote databases equal (md5) to G7's, and the
chains rule passed at both levels (``runs/checks.rst``, Scan chains).

Run X17 (stopped)
=================

Run X17 started ``make signoff`` at commit ee24ac7 in the copy of G7's
folder used by X16, so that the engine's stages were taken as built and the
top was built again from its floorplan with the derate in its constraints.
It was stopped with the session, in the top's detailed routing. Its
figures up to there, against G7's, are below.

==================================  ==========  ==========
Top stage                           G7          X17
==================================  ==========  ==========
Hold buffers inserted at the tree   265         394
Hold buffers inserted at global     111         141
routing
Setup at global routing (ps)        -12.3       -11.4
Hold at global routing, fast (ps)   +12.0       +11.9
Cell area at global routing (um2)   1,820.3     1,830.2
==================================  ==========  ==========

The derate costs about 160 hold buffers before routing, on the paths from
the engines' outputs, and no setup at global routing.
