==============================
Scan Chains Against Their Plan
==============================

.. sectnum::

Plan check
==========

Chain stitching writes the order that it chose as a STIL ScanStructures
block to ``build/<level>/reports/scan_plan.stil``. The scan shift check
(``scripts/scan_shift.sh`` with its Tcl step and bench) takes the expected
chains from that plan and holds the database under test to it. Before, the
bench took its chain table from a trace of the same database, so a chain
whose flops had been reordered consistently still passed (Own Checks on Bad
Inputs, section Weaknesses, point 2).

The check has two steps, and both must pass for ``SCAN PASS``. The trace
follows every chain from its ``scan_in`` port through repair buffers and
inverters and compares it with the plan. The bench is then built from the
plan alone and shifts patterns through the netlist. The rules of the trace
are listed below, each with the line that it prints on a fault after
``FAIL scan_shift:``.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Rule
     - Line on a fault
   * - Every ``scan_in`` port is a planned chain
     - ``chain X of D is not in the plan``
   * - Every planned chain has its port
     - ``planned chain X has no port in D``
   * - Exactly the planned cells, in planned order
     - ``chain X cell N is A, planned B``
   * - The planned length
     - ``chain X holds N cells, planned M``
   * - The planned ``ScanOut`` port
     - ``chain X ends at P, planned Q``
   * - Every link inverts as often as the plan's ``!`` marks, modulo 2,
       and so does the whole chain
     - ``chain X inverts N times from A to B, planned M``
   * - Every ``CLK`` pin reaches the ``ScanMasterClock`` port through
       buffers, inverters and clock gates
     - ``A is clocked from P, planned Q`` or ``no clock port behind A/CLK``
   * - Every ``SE`` pin reaches the ``ScanEnable`` port through buffers
       and an even number of inverters
     - ``A/SE is driven from P, planned Q``
   * - Every planned cell exists in the database
     - ``planned cell A of chain X is not in D``
   * - Every SDFH cell of the level lies on a traced chain
     - ``N of M scan flops of D lie on the traced chains``

A plan cell that the netlist lacks cannot be observed, and the bench drives
exactly the planned chains. A missing cell or a difference in the set of
chains therefore stops the check before the bench. After any other trace
fault the bench is still built and run, and the check fails at the end.

The bench first shifts a stream of 2,220 bits (a walking one, then
pseudo-random bits) through every chain and measures the delay and polarity
at ``scan_out``. It then fills each chain 22 times with exactly its planned
length. Load 2b gives planned cell i bit b of its position number and load
2b+1 the inverse, for b from 0 to 10. After each load every planned cell is
read by its name in the plan, with the planned inversions ahead of it
undone. Bit 10 is 0 at every position below 1,024, so it is set only in a
cell that sees an odd number of inversions more or fewer than planned. A
cell out of order is reported with the position whose bits it holds.

At the top, chains 0 to 15 run through the engines. Chain 4k+c is chain c
of the k-th engine instance in name order (``u_engine0`` to ``u_engine3``),
as the Rinkite-DET Interface Specification gives in section Ports, Top
level.
Its planned cells are those of the engine's plan under the instance name.
The trace crosses an engine from its ``scan_in`` pin to the ``scan_out`` pin
of the same plan chain and checks the engine's ``clk`` and ``scan_en`` pins
against the top ports of the same names. The top's run therefore reads both
plans. It also requires that the engine's own run passed on the same engine
plan, because its bench reads the engine netlist of that run by the cell
names of that plan.

The plan follows the database on the command line, and the engine's output
folder and plan follow at the top.

.. code-block:: text

   scripts/scan_shift.sh DATABASE PLAN OUTPUT_DIR [BLOCK_DIR BLOCK_PLAN]

Good inputs
===========

The databases were those of runs E8 (engine), T6 (placed top) and F1
(routed engine and top), copied with their plans into a scratch folder whose
``scripts/`` held the scripts of commit ``552ac06``. The plans of F1 are
identical to those of E8 and T6. ``KIT_DIR`` named the kit copy of the
build. Every run used two threads, and the runs were made one after the
other. The routed engine of E8 and the placed top were run as shown below,
the top with the routed engine's output folder. The routed top of F1 was
run in the same way with the routed engine of F1.

.. code-block:: text

   SCAN_THREADS=2 scripts/scan_shift.sh \
       build/db/engine_final.odb build/db/engine_plan.stil build/final/det_engine
   SCAN_THREADS=2 scripts/scan_shift.sh \
       build/db/top_placed.odb build/db/top_plan.stil build/placed/det_top \
       build/final/det_engine build/db/engine_plan.stil

Every database passed, as the table below shows. The repair cells are the
buffers and inverters on the chains at the database's own level, summed over
its chains.

======  ======================================  ======  ============  =========  ========
Run     Database                                Chains  Repair cells  Verdict    Run time
======  ======================================  ======  ============  =========  ========
E8      Engine, ``4_1_global_place.odb``        4       148           SCAN PASS  193 s
E8      Engine, ``4_placed.odb``                4       156           SCAN PASS  189 s
E8      Engine, ``5_2_cts_repair.odb``          4       447           SCAN PASS  190 s
E8      Engine, ``6_final.odb``                 4       453           SCAN PASS  199 s
T6      Top, ``4_placed.odb``                   20      80            SCAN PASS  298 s
F1      Engine, ``6_final.odb``                 4       1,964         SCAN PASS  240 s
F1      Top, ``6_final.odb``                    20      5,377         SCAN PASS  355 s
======  ======================================  ======  ============  =========  ========

The routed engine of E8 printed these lines, of which one bench line is
shown.

.. code-block:: text

   PASS trace chain scan_in[0]   to scan_out[0]   on clk   981 cells in planned order, inverted, 112 buffers and inverters
   PASS trace chain scan_in[1]   to scan_out[1]   on clk   982 cells in planned order, true, 94 buffers and inverters
   PASS trace chain scan_in[2]   to scan_out[2]   on clk   981 cells in planned order, inverted, 182 buffers and inverters
   PASS trace chain scan_in[3]   to scan_out[3]   on clk   982 cells in planned order, true, 65 buffers and inverters
   PASS chain  1 scan_in[1] to scan_out[1] on clk   length  982  out after  982 cycles,     true (planned     true), cells in planned order
   SHIFT PASS det_engine: 4 chains
   SCAN PASS det_engine: 4 chains in planned order

At the top a chain through an engine counts only the top's own repair cells
(three or four on each), since the engine's are counted in the engine's run.
Hold repair in F1 put more than two buffers on every link of the top's own
chains, as the routed top's lines show.

.. code-block:: text

   PASS trace chain scan_in[15]  to scan_out[15]  on clk   982 cells in planned order, true, 3 buffers and inverters
   PASS trace chain scan_in[16]  to scan_out[16]  on clk   708 cells in planned order, true, 1738 buffers and inverters
   PASS trace chain scan_in[19]  to scan_out[19]  on hclk  136 cells in planned order, true, 269 buffers and inverters
   SHIFT PASS det_top: 20 chains
   SCAN PASS det_top: 20 chains in planned order

Bad inputs
==========

Swapped flops
-------------

Stages 490 and 491 of engine chain 1, counted from 0 at ``scan_in[1]``,
were swapped in a copy of the routed engine of E8. The SI pins of stages
490, 491 and 492 were rewired in one OpenROAD session (``read_db``,
``dbITerm`` disconnect and connect, ``write_db``), so the chain stays a
valid chain of the same length and polarity in another order.

.. code-block:: text

   u_backward_bmu.total_stage3\[18\]\[7\]$_DFF_P_/SI: _00432_ -> _03524_
   u_backward_bmu.nearest_stage3\[3\]\[1\]$_DFF_P_/SI: _03524_ -> _03867_
   u_backward_bmu.total_stage3\[22\]\[7\]$_DFF_P_/SI: _03867_ -> _00432_

The script of commit ``5959ccc`` passed this database with ``SCAN PASS
det_engine: 4 chains``. The new one fails it in both steps.

.. code-block:: text

   FAIL scan_shift: chain scan_in[1] cell 490 is u_backward_bmu.total_stage3\[18\]\[7\]$_DFF_P_, planned u_backward_bmu.nearest_stage3\[3\]\[1\]$_DFF_P_
   FAIL scan_shift: chain scan_in[1]: 2 of 982 cells differ from the plan
   FAIL chain  1 scan_in[1] to scan_out[1] on clk   length  982  out after  982 cycles,     true (planned     true), 2 cells differ from the plan
   FAIL chain  1 cell 490 u_backward_bmu.nearest_stage3\[3\]\[1\]$_DFF_P_ holds the bits planned for cell 491 u_backward_bmu.total_stage3\[18\]\[7\]$_DFF_P_, inverted
   FAIL scan_shift: 1 of 4 chains of det_engine
   FAIL scan_shift: det_engine does not match the plan build/db/engine_plan.stil

The same swap in the placed engine gave the same lines. At the top, stages
300 and 301 of chain 16 (``g_levels[1].copy[35]`` and ``copy[39]``) were
swapped in the same way, once in the placed top of T6 and once in the routed
top of F1, where the SI pins of those stages are fed through hold buffers.
Both failed with the lines below (F1 shown).

.. code-block:: text

   FAIL scan_shift: chain scan_in[16] cell 300 is g_levels\[1\].copy\[39\]$_DFF_P_, planned g_levels\[1\].copy\[35\]$_DFF_P_
   FAIL chain 16 cell 300 g_levels\[1\].copy\[35\]$_DFF_P_ holds the bits planned for cell 301 g_levels\[1\].copy\[39\]$_DFF_P_, inverted
   FAIL scan_shift: det_top does not match the plan build/db2/top_plan.stil

Renamed plan cell
-----------------

In a copy of the engine's plan, cell 490 of chain 1 was renamed from
``nearest_stage3\[3\]\[1\]`` to ``nearest_stage3\[3\]\[8\]``, a bit that
does not exist. The routed engine of E8 then failed before the bench.

.. code-block:: text

   FAIL scan_shift: planned cell u_backward_bmu.nearest_stage3\[3\]\[8\]$_DFF_P_ of chain scan_in[1] is not in det_engine
   FAIL scan_shift: chain scan_in[1] cell 490 is u_backward_bmu.nearest_stage3\[3\]\[1\]$_DFF_P_, planned u_backward_bmu.nearest_stage3\[3\]\[8\]$_DFF_P_
   FAIL scan_shift: no bench, the plan names cells that det_engine does not contain

Given to the top's run as the engine plan, the same copy stopped it at once.
A copy of the top's plan with ``g_levels[1].copy[35]`` renamed to
``copy[135]`` failed the placed top as the engine's did.

.. code-block:: text

   FAIL scan_shift: the block plan build/bad/engine_plan_renamed.stil is not the one checked in build/final/det_engine
   FAIL scan_shift: planned cell g_levels\[1\].copy\[135\]$_DFF_P_ of chain scan_in[16] is not in det_top

Other faults
------------

Each fault below was planted once, and each failed. The open clock and the
moved enable were planted in the engine of E8 at global placement, the
inverter in its placed engine, the two plan faults were run against its
placed engine, and the crossed pins were planted in the placed top of T6.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Fault
     - First line
   * - CLK of stage 490 left open
     - ``chain scan_in[1]: no clock port behind u_backward_bmu.nearest_stage3\[3\]\[1\]$_DFF_P_/CLK``
   * - SE of stage 490 on the ``lane_valid`` net
     - ``chain scan_in[1]: u_backward_bmu.nearest_stage3\[3\]\[1\]$_DFF_P_/SE is driven from lane_valid, planned scan_en``
   * - An inverter ahead of the SI pin of stage 490
     - ``chain scan_in[1] inverts 2 times from u_backward_bmu.total_stage3\[15\]\[1\]$_DFF_P_ to u_backward_bmu.nearest_stage3\[3\]\[1\]$_DFF_P_, planned 1``
   * - Chain 3 left out of the plan
     - ``chain scan_in[3] of det_engine is not in the plan``
   * - A fifth chain added to the plan
     - ``planned chain scan_in[4] has no port in det_engine``
   * - Pins ``scan_in[1]`` and ``scan_in[2]`` of ``u_engine1`` crossed at
       the top
     - ``chain scan_in[5] ends at scan_out[6], planned scan_out[5]``

With the clock open, the script of commit ``5959ccc`` stopped on a Tcl error
in its trace (Own Checks on Bad Inputs, section Weaknesses, point 1), and
only its log named the flop. The open clock is now a listed line, and the
bench still runs and shows chain 1 broken from stage 490 on. The bench lines
for the open clock, the moved enable and the inverter read as follows.

.. code-block:: text

   FAIL chain  1 scan_in[1] to scan_out[1] on clk   length  982  no shifted copy of the input seen, 492 cells differ from the plan
   FAIL chain  1 cell 490 u_backward_bmu.nearest_stage3\[3\]\[1\]$_DFF_P_ holds no planned position
   FAIL chain  1 scan_in[1] to scan_out[1] on clk   length  982  no shifted copy of the input seen, 492 cells differ from the plan
   FAIL chain  1 cell 490 u_backward_bmu.nearest_stage3\[3\]\[1\]$_DFF_P_ holds no planned position
   FAIL chain  1 scan_in[1] to scan_out[1] on clk   length  982  out after  982 cycles, inverted (planned     true), 492 cells differ from the plan
   FAIL chain  1 cell 490 u_backward_bmu.nearest_stage3\[3\]\[1\]$_DFF_P_ holds its planned bits inverted

Before and after
----------------

The verdicts of the script of commit ``5959ccc`` and of the new one on the
same inputs are listed below.

==========================================  =====================  ===========================
Input                                       Commit ``5959ccc``     Commit ``552ac06``
==========================================  =====================  ===========================
E8 routed                                   SCAN PASS, 4 chains    SCAN PASS, trace and bench
E8 routed, stages 490 and 491 swapped       SCAN PASS, 4 chains    FAIL, trace and bench
E8 global placement, CLK of stage 490 open  FAIL, Tcl error        FAIL, listed line and bench
E8 routed, plan cell renamed                no plan read           FAIL, before the bench
==========================================  =====================  ===========================

Not run
=======

The following were not run.

* The make targets ``checks-scan-engine`` and ``checks-scan-top``, whose
  rules still call the script without a plan. Every run above was started by
  hand in the scratch folder.
* A plan whose renamed cell is another existing cell, and a plan whose ``!``
  marks differ from the stitched chain. Both reach the same comparisons as
  the faults above.
