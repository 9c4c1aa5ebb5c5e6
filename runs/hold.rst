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
