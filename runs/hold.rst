==============
Hold Buffers
==============

.. sectnum::

Count and classes
=================

Hold repair (``repair_timing -hold``) names every buffer that it inserts
``hold<N>``. Resizing after repair can change a buffer's master, so the name
alone marks it. ``scripts/hold_buffers.tcl`` counts these instances in a
database and follows each one forward from its output, through every buffer
and inverter (``BUF*``, ``INV*``, ``HB*``, other hold buffers included), to
the first pins of other cells and to output ports. Those pins are the
endpoints that the buffer serves, and they set its class as listed below.
The first class that matches is taken.

=================  ============================================================
Class              Endpoints served
=================  ============================================================
scan link          only SI pins of ``SDFH*`` scan flops
scan and logic     at least one SI pin and at least one other pin
SRAM pin           a pin of a ``fakeram*`` or ``fakeregfile*`` macro
engine boundary    an input pin of a ``det_engine`` instance (top only)
port               an output port
flop data          only D pins of flops
gate input         anything else
=================  ============================================================

A hold buffer whose trace reaches no pin, or an instance named ``hold<N>``
that is not a buffer or an inverter, stops the script with a FAIL line and
exit status 1, and so does a missing database or one without a block.

Run G1 counts
=============

The final databases of run G1 (``6_final.odb`` of each level, commit
d42d9e1) give the counts below. Area is the buffers' cell area.

=================  ==================  ==================
Class              ``det_engine``      ``det_top``
=================  ==================  ==================
scan link          1,301 (45.7%)       2,950 (47.5%)
scan and logic     507 (17.8%)         2,324 (37.4%)
flop data          826 (29.0%)         189 (3.0%)
SRAM pin           114 (4.0%)          173 (2.8%)
engine boundary    0                   48 (0.8%)
port               0                   0
gate input         96 (3.4%)           527 (8.5%)
Total              2,844               6,211
Area               207.4 um2           452.8 um2
=================  ==================  ==================

The script's own lines for the two levels follow.

.. code-block:: text

   HOLD_BUFFERS det_engine 2844
   HOLD_BUFFERS det_top 6211

Causes
======

Definition
----------

Each buffer is charged to one cause, found in the database before hold
repair at the fast corner. The slack ``s`` of an endpoint is that of its
worst hold path, taken to the pin where the pin is a timing endpoint and
through it otherwise. It is split as shown below.

.. code-block:: text

   s = d - k - u - r

Here ``r`` is the hold time of the path's end pin (50 ps at an SRAM pin),
``u`` is the SDC's hold uncertainty of the capture clock (8 ps), ``k`` is
the skew and ``d`` is the data delay from the launching clock pin. The skew
is the capture clock latency, less the reconvergence pessimism credit, less
the launch clock latency. The launch latency is the early clock arrival at
the launching register's clock pin, or the arrival at the input port for a
path that starts at a port. At an engine's pin the engine's insertion delay
from its timing view is added to the latency and taken off its hold time.

Hold repair asks for ``s >= M``, where ``M`` is the flow's hold margin
(20 ps in the engine, 40 ps in the top). A buffer's cause is the first term
in the order below whose removal alone gives that slack.

=============  ===============================================================
Cause          Condition
=============  ===============================================================
SRAM hold      the path ends at an SRAM pin and ``s + r >= M``
skew           ``k > 0`` and ``s + k >= M``
uncertainty    ``s + u >= M``
margin         ``s >= 0``
several        none of the above, so no single term explains the buffer
met            ``s >= M`` already before repair
=============  ===============================================================

A buffer that serves several endpoints takes the one with the lowest slack.

Database before repair
----------------------

The engine keeps a checkpoint between its tree and its hold repair
(``5_1_cts.odb``). The script reads it as ``flow/det_engine/repair_post_cts.tcl``
does, with both corners, the tree marked as built, ``scan_en`` released and
placement parasitics.

The top's clock tree stage repairs hold before it writes its checkpoint, so
no top database without hold buffers exists. The state was rebuilt from
``6_1_global_route.odb`` by removing all 6,211 hold buffers with
``remove_buffers`` in the script's own session and timing the result with
placement parasitics, as ``flow/det_top/cts.tcl`` times its hold repair. That
database already holds the setup repair and the sizing of the global route
stage, which the clock tree stage's repair did not see.

.. code-block:: text

   [INFO RSZ-0026] Removed 6211 buffers.
   hold_buffers: 6211 of 6211 hold buffers removed from 6_1_global_route.odb

Engine causes
-------------

The engine's buffers of run G1 fall into the classes and causes below.

===============  =========  ====  ===========  ======  =======  ====  =====
Class            SRAM hold  Skew  Uncertainty  Margin  Several  Met   Total
===============  =========  ====  ===========  ======  =======  ====  =====
scan link        0          733   446          57      47       18    1,301
scan and logic   116        176   21           164     29       1     507
flop data        0          86    0            2       733      5     826
SRAM pin         114        0     0            0       0        0     114
gate input       86         0     0            0       5        5     96
Total            316        995   467          223     814      29    2,844
===============  =========  ====  ===========  ======  =======  ====  =====

Skew is the largest cause. Its 733 scan links had a mean skew of 8.5 ps and
a mean slack of 14.5 ps before repair. The chains are stitched in placement
order before the tree is built, so a link can join flops on different leaf
buffers or clock gates. The 446 links charged to the uncertainty see almost no skew (1.1 ps) and a
slack of 12 to 20 ps, so they are held only by the 20 ps margin together
with the uncertainty.

Of the 733 flop data buffers under several, 728 guard the engine's input
registers (620 ``port_levels`` and 108 ``port_data``). Their paths start at
the west ports, whose minimum input delay is 0 ps against the mean register
arrival, and the registers sit 27 ps late on average, so the slack before
repair was -27.8 ps on average. Those buffers answer to the port budget
rather than to any of the four terms.

Top causes
----------

The top's buffers of run G1 fall into the classes and causes below.

===============  =========  ====  ===========  ======  =======  ====  =====
Class            SRAM hold  Skew  Uncertainty  Margin  Several  Met   Total
===============  =========  ====  ===========  ======  =======  ====  =====
scan link        0          22    14           2,861   53       0     2,950
scan and logic   2          24    0            2,289   9        0     2,324
flop data        0          15    0            111     62       1     189
SRAM pin         173        0     0            0       0        0     173
engine boundary  0          2     0            0       0        46    48
gate input       37         34    1            209     186      60    527
Total            212        97    15           5,470   310      107   6,211
===============  =========  ====  ===========  ======  =======  ====  =====

The 40 ps margin alone accounts for 5,470 of the top's 6,211 buffers. Its
5,150 scan links and scan-and-logic buffers had between 2.8 and 32.0 ps of
slack before repair, with a mean skew under 3 ps, so they would meet hold at
0 ps without a buffer. The 186 gate-input buffers under several all end in
the input stage (``u_input_stage``), with a mean skew of 28.6 ps and a slack
of -12.4 to -0.6 ps. The 46 engine-boundary buffers that meet their margin
before repair had 41.5 to 50.2 ps of slack in the rebuilt state, so the
split does not explain them.

Commands
========

Every figure above was made by ``scripts/hold_buffers.tcl`` on copies of
run G1's databases (``g1/`` below), with G1's kit and engine views, one
thread each. The session scripts and constraints that it reads are those of
commit d42d9e1. The counts alone need
only the database.

.. code-block:: text

   env HOLD_DB=g1/det_engine/6_final.odb \
       openroad -no_init -no_splash -exit -threads 1 scripts/hold_buffers.tcl

The cause runs add the database before repair, the margin and the flow
settings of the tree stages (``ENGINE_TREE_ENV`` and ``TOP_TREE_ENV``), and
write every buffer with its cause and endpoint into ``HOLD_REPORT``.

.. code-block:: text

   env HOLD_DB=g1/det_engine/6_final.odb HOLD_BEFORE=g1/det_engine/5_1_cts.odb \
       HOLD_MARGIN=20 HOLD_REPORT=hold/det_engine.rpt \
       FLOW_DESIGN=det_engine FLOW_THREADS=1 FLOW_CORNERS="slow fast" KIT_DIR=g1/kit/asap7 \
       FLOW_MACROS="fakeram7_64x28 fakeregfile_64x64" FLOW_SDC=constraints/det_engine.func.sdc \
       FLOW_MAX_LAYER=M6 \
       openroad -no_init -no_splash -exit -threads 1 scripts/hold_buffers.tcl
   env HOLD_DB=g1/det_top/6_final.odb HOLD_BEFORE=g1/det_top/6_1_global_route.odb HOLD_REMOVE=1 \
       HOLD_MARGIN=40 HOLD_REPORT=hold/det_top.rpt \
       FLOW_DESIGN=det_top FLOW_THREADS=1 FLOW_CORNERS="slow fast" KIT_DIR=g1/kit/asap7 \
       FLOW_MACROS=fakeram7_64x21 FLOW_SDC=constraints/det_top.func.sdc \
       ENGINE_VIEWS=g1/det_engine/views TOP_VIEW_TREE=1 FLOW_MAX_LAYER=M7 \
       openroad -no_init -no_splash -exit -threads 1 scripts/hold_buffers.tcl

The engine's cause run took about 5 minutes and the top's about 10.

Margin from the measured loss
=============================

Both levels repair hold before routing, against global-route parasitics,
with a margin above the 8 ps hold uncertainty. Run G1 (commit d42d9e1) used
20 ps in the engine and 40 ps at the top, and placed 2,844 and 6,211 hold
buffers. This record measures how much hold slack each endpoint served by
those buffers lost between the last hold repair and sign-off, and derives
the pre-route margin of each level from that loss. Every figure below comes
from the databases of run G1 through ``scripts/hold_loss.tcl``.

Method
------

1.1 Endpoints
~~~~~~~~~~~~~

The final database of each level was traced forward from every hold buffer
(instances ``hold<N>``) through buffers and inverters to the first pin of any
other cell, or to an output port. That pin is the endpoint. The table below
gives the endpoints found, by class.

========================  ==========  =======
Class                     det_engine  det_top
========================  ==========  =======
Scan input (SI)                1,592    2,224
Flop D                           452      714
SRAM pin                         169      132
Engine boundary                    0      109
Gate input                       442    2,005
Scan enable (SE)               3,930       92
Total                          6,585    5,276
========================  ==========  =======

The engine's 3,930 scan-enable pins hang from the ``scan_en`` tree, whose
few hold buffers sit near the port. Scan enable is constant in both sign-off
modes, so these pins have no sign-off slack and are left out of every figure
below, together with 7 flop D pins at the top that are untimed at sign-off.
The engine boundary class holds no endpoint, because no hold buffer of the
engine reaches an output port.

1.2 Slack where repaired
~~~~~~~~~~~~~~~~~~~~~~~~

The last hold repair of both levels is in the global-route stage. Its output
(``6_1_global_route.odb``) was read in the stage's own session, with the slow
and fast corners and ``scan_en`` free, through ``load_engine`` and
``read_engine_constraints`` or ``load_top`` and ``read_top_constraints``. The
route guides that the stage wrote give no parasitics when read back
(GRT-0008), so the database was routed again in the session with the stage's
layer adjustment of 0.25 and then estimated with
``estimate_parasitics -global_routing``. The worst hold slack reproduced the
stage within 2 ps, as the following table shows.

=================================  ==========  =======
Worst hold slack (ps)              det_engine  det_top
=================================  ==========  =======
Stage report of run G1                   20.0     39.9
This session, ``scan_en`` free           19.8     38.3
=================================  ==========  =======

The top's stage report holds ``scan_en`` at 0, so its figure is not exactly
comparable.

1.3 Sign-off slack
~~~~~~~~~~~~~~~~~~

The final database was read with the sign-off SPEF of run G1 at the fast
corner alone, under the functional constraints for every endpoint and the
shift constraints for scan inputs. The worst functional hold slack was 14.7 ps
in the engine and 22.5 ps at the top, equal to the sign-off timing reports of
run G1. The session reads the kit's Liberty, whose clock-gate arcs carry a
``when`` condition, and under the shift constraints it leaves 1,511 engine
and 1,173 top scan inputs behind clock gates without a timed path. Those take
the functional slack of the same check. Where both modes time a scan input,
they agree within 1 ps at all but 3 of them.

1.4 Slack and loss
~~~~~~~~~~~~~~~~~~

At timing check pins the slack is the pin's ``slack_min``. At a gate input the
timer's pin slack leaves out the clock reconvergence credit (up to 34 ps at
the top), so the worst path through the pin is used instead. The loss of an
endpoint is its slack where repaired less its sign-off slack. A positive loss
is slack that routing and extraction took away.

1.5 Running the script
~~~~~~~~~~~~~~~~~~~~~~

The script runs from the repository root under ``openroad -exit``, one step a
session, with the level's flow settings of its tree stages in the environment
(``KIT_DIR``, ``FLOW_MACROS``, ``FLOW_SDC``, ``FLOW_MAX_LAYER``,
``ENGINE_VIEWS`` and ``FLOW_CORNERS``). Its own settings are listed below.

==========================  ===================================================
Setting                     Use
==========================  ===================================================
``HOLD_LOSS_STEP``          ``trace``, ``repaired``, ``signoff`` or ``compare``
``HOLD_LOSS_LEVEL``         ``det_engine`` or ``det_top``
``HOLD_LOSS_DIR``           folder of the endpoint, slack and loss tables
``HOLD_LOSS_DB``            final database (trace, signoff) or global-route one
``HOLD_LOSS_ROUTE_ADJUST``  layer adjustment of the global-route stage (0.25)
``HOLD_LOSS_SPEF``          sign-off SPEF (signoff, with ``FLOW_CORNERS=fast``)
``HOLD_LOSS_MODE``          ``func`` or ``shift``, with the matching SDC
``HOLD_LOSS_MARGIN``        the level's pre-route margin in run G1 (compare)
``HOLD_LOSS_POST_MARGIN``   margin of the post-route repair, 5 ps (compare)
``HOLD_LOSS_CANDIDATES``    margins to evaluate (compare)
``HOLD_LOSS_LONG_NET``      length that splits short and long nets, 50 um
==========================  ===================================================

Each step exits with status 1 and a ``FAIL hold_loss`` line on a missing
database, SPEF or table, a table line with a wrong field count or an
unreadable slack, an endpoint missing from a database or slack table, or a
net with loads and no parasitics. It was seen to fail on a missing database,
on a slack table with one damaged line and on an empty one. One thread per session took 423 s
(engine) and 566 s (top) for the repaired step and 110 to 223 s for each
sign-off mode.

Loss by level
-------------

The distribution of the loss over all endpoints, and over the endpoints that
repair left within 10 ps of the margin, is given below in ps. Only the second
group sets the margin, since an endpoint left far above the margin keeps its
hold after any plausible loss.

=======================================  =====  ======  ====  ====  ====  ====
Group                                    Count  Median  P90   P95   P99   Max
=======================================  =====  ======  ====  ====  ====  ====
det_engine, all                          2,655     1.2   4.3   6.7   9.8  14.9
det_engine, repaired below 30 ps           817     0.8   2.8   4.9   6.5   8.6
det_top, all                             5,177     1.3   3.0   4.0  11.5  22.6
det_top, repaired below 50 ps            2,207     1.1   2.4   3.3   5.8  22.6
=======================================  =====  ======  ====  ====  ====  ====

Loss by class and net length
----------------------------

The engine's loss by class, by the source of the chain and by net length is
given below in ps. Net length is the bounding box of the routed net's pins at
the endpoint, and chain length sums it from the first hold buffer of the
chain to the endpoint.

=========================  =====  ======  ====  ====  ====  ====
det_engine                 Count  Median  P90   P95   P99   Max
=========================  =====  ======  ====  ====  ====  ====
Scan input                 1,592     0.9   2.1   2.5   4.3   7.5
Flop D                       452     1.5   4.5   5.4   6.3   6.9
SRAM pin                     169     1.7   4.6   5.5   6.8   7.4
Gate input                   442     3.2   9.3  10.0  12.0  14.9
Chain fed from a port        162     3.4   5.5   6.0   6.9   6.9
Net over 50 um                10     2.3   8.8   9.0   9.0   9.0
Chain over 50 um             150     8.3  10.1  11.4  12.4  14.9
Chain up to 50 um          2,505     1.1   3.2   4.5   6.7  10.9
=========================  =====  ======  ====  ====  ====  ====

The same split for the top is given below in ps. A negative loss is slack
gained at sign-off.

=========================  =====  ======  =====  =====  ====  ====
det_top                    Count  Median  P90    P95    P99   Max
=========================  =====  ======  =====  =====  ====  ====
Scan input                 2,224     1.2    2.4    3.2   5.9  22.6
Flop D                       707     0.2    3.5    5.9  11.1  16.0
SRAM pin                     132   -16.4  -13.1  -11.4   4.8   5.1
Engine boundary              109    -3.7    4.3    5.0  16.6  16.9
Gate input                 2,005     1.7    3.4    4.7  17.2  19.7
Chain fed from a port        330     1.6    4.7    9.9  14.1  18.0
Net over 50 um               457    -7.0    6.2    8.1  13.2  16.0
Chain over 50 um             593   -13.3    5.2    7.7  12.9  16.0
Chain up to 50 um          4,584     1.4    2.9    3.7  10.9  22.6
=========================  =====  ======  =====  =====  ====  ====

Causes
------

In the engine, gate inputs and long chains lose clearly more than the rest.
Of the 150 endpoints on chains over 50 um, 137 are gate inputs behind one
hold buffer (``hold3052``) on the buffered fanout of
``forward_valid[4]``. The 82 of them that lose more than 8 ps lose it on
the long wire of that tree, but they were repaired to at least 37.9 ps and
keep at least 29.1 ps at sign-off. Only 6 endpoints on long chains were
repaired to within 10 ps of the margin, and they lose at most 2.3 ps.
Among the endpoints repaired to within 10 ps of the margin, gate inputs lose
at most 8.6 ps (P99 8.6 of 73) and every other class at most 7.3 ps, so no
class stands out there.

At the top, the tail comes from two kinds of path. Chains fed from an input
port lose up to 18 ps (P95 11.5 ps of the 141 near the margin, against
2.9 ps for chains fed from a cell). At ``_10998_/B``, on the path from
``smp_data[34]`` to ``u_input_stage.lane_data[34]``, the data path from the
port was 11.4 ps faster extracted than estimated and the reference register
of the input delay moved 3.1 ps earlier against the capture clock, for a loss
of 14.6 ps. The largest loss, 22.6 ps at the scan input of
``u_config.u_request_sync.first_stage``, is a chain link between two clock
branches. Its launch clock arrived 27.9 ps earlier at sign-off and its
capture clock only 9.0 ps earlier, as these lines of the reports show.

.. code-block:: text

   repaired  292.1 ^ u_config.u_sectors.gray[12]$_SDFFE_PN0P_/CLK
             320.7 ^ u_config.u_request_sync.first_stage$_DFF_P_/CLK
              45.1   slack (MET)
   sign-off  264.2 ^ u_config.u_sectors.gray[12]$_SDFFE_PN0P_/CLK
             311.7 ^ u_config.u_request_sync.first_stage$_DFF_P_/CLK
              22.5   slack (MET)

Links of this kind disappear once the chains are stitched after the tree.
Long nets at the top gain slack at sign-off instead (median -7.0 ps over
50 um), and the SRAM pins (126 write-data and 6 address pins) gain a median
of 16.4 ps, so those endpoints were repaired beyond need.

Proposed margins
----------------

A final hold repair against extracted parasitics at a 5 ps margin is assumed
after routing at both levels. An endpoint repaired to exactly the pre-route
margin ends at the margin less its loss, so the post-route repair takes every
endpoint whose loss exceeds the margin less 5 ps. The table below counts those
endpoints among the ones repaired to within 10 ps of the margin in run G1
(817 in the engine, 2,207 at the top), and those that would also fall below
0 ps before that repair.

==========  =======================  ================  =======================  ================
Margin      det_engine, to repair    det_engine, < 0   det_top, to repair       det_top, < 0
==========  =======================  ================  =======================  ================
8 ps        73 (91.1% covered)       2                 132 (94.0% covered)      17
10 ps       39 (95.2% covered)       0                 31 (98.6% covered)       13
12 ps       7 (99.1% covered)        0                 19 (99.1% covered)       8
14 ps       0                        0                 16 (99.3% covered)       6
16 ps       0                        0                 9 (99.6% covered)        3
20 ps       0                        0                 3 (99.9% covered)        1
==========  =======================  ================  =======================  ================

The proposed pre-route hold margins are listed below.

==========  =======  ========  ===========================================================
Level       G1       Proposed  Coverage
==========  =======  ========  ===========================================================
det_engine  20 ps    12 ps     P99 of the loss near the margin (6.5 ps) plus 5 ps, 99.1%
det_top     40 ps    12 ps     P99 of the loss near the margin (5.8 ps) plus 5 ps, 99.1%
==========  =======  ========  ===========================================================

At 12 ps no engine endpoint of run G1 would fall below 0 ps before the
post-route repair, which would take about 7 endpoints. At the top about 19
endpoints would go to the post-route repair and 8 would be below 0 ps before
it, nearly all of them fed from input ports or on links between clock
branches. A top margin of 16 ps halves that count. Because the top's ECO
stage clears every signal wire before it routes again, which cost 19 ps of
setup in run X1, the choice between 12 and 16 ps at the top depends on
whether the post-route repair can avoid that full reroute.

Limits of this measurement
--------------------------

* Only run G1 was measured. The loss is assumed not to depend on the margin,
  although a lower margin gives fewer and shorter chains, whose loss was
  smaller here.
* The repaired-stage session routed the database again from scratch, where
  the stage had routed incrementally, so its parasitics are close to, but not
  exactly, the ones that the repair saw.
* Scan inputs that the shift constraints leave untimed in this session take
  their functional slack. The sign-off command reads its own Liberty and was
  not rerun here.
* Flat timing across the hierarchy was not run. The engine's hold reads a few
  ps worse flat than alone, which this record does not cover.
* Net length is the bounding box of each net's pins, not the routed length.
* SRAM pins are timed with typical-only SRAM views, so their figures are
  estimates.
* No margin was tried in a new run. The figures of the proposed margins are predictions
  from run G1.

Bad inputs
==========

``tests/cases/planted/hold_faults.tcl`` writes two bad databases. With
``PLANT_FAULT=hold_unloaded`` it takes the output pin of the first hold
buffer off its net in a copy of a database, and with ``PLANT_FAULT=no_block``
it writes a database that holds no block. The script failed on both, and on
a path that does not exist, each time with exit status 1.

.. code-block:: text

   env PLANT_FAULT=hold_unloaded PLANT_INPUT=g1/det_engine/6_final.odb \
       PLANT_OUTPUT=bad/engine_hold_unloaded.odb \
       openroad -no_init -no_splash -exit -threads 1 tests/cases/planted/hold_faults.tcl
   env HOLD_DB=bad/engine_hold_unloaded.odb \
       openroad -no_init -no_splash -exit -threads 1 scripts/hold_buffers.tcl

.. code-block:: text

   plant: hold1597/Y taken off net1596
   FAIL hold_buffers: hold1597 (BUFx2_ASAP7_75t_R) has class unknown, its output reaches no pin
   FAIL hold_buffers: bad/no_block.odb holds no block
   FAIL hold_buffers: cannot read bad/none.odb

Not checked
===========

The following were not run or not checked.

* The causes rest on placement parasitics before repair, as the repair
  stages see them, and not on routed or extracted parasitics. The engine's
  two repairs at global route saw other parasitics. Whether that is why 29
  engine buffers and 107 top buffers meet their margin here was not checked.
* The top's state before repair is a rebuild (section 3.2), not a checkpoint
  of the flow, and the reconnection by ``remove_buffers`` was not compared
  with the netlist that the clock tree stage repaired.
* Only the fast corner was split. Hold at the slow corner was not examined.
* The SRAM hold times come from the typical-only SRAM views, so the SRAM
  causes are estimates.
* The shift mode was not timed on its own. The session releases ``scan_en``
  as the flow does, so scan paths are timed at the functional period.
* The counts were not compared with the buffers each repair call reported in
  the stage logs.
