=============================================
Clock Skew at the Engine Boundary, T6 and F1
=============================================

.. sectnum::

Design
======

Every engine port is registered inside the engine, and every top-level
driver of an engine input is a flop. The top's ``clk`` tree brings each
engine branch to the common target as the latency at the engine's clock pin
plus the engine's own insertion delay, which is the midpoint of the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of the engine's
timing view. For the engine of run F1 that midpoint is 216.7 ps at SS and
133.0 ps at FF. If the balance holds, the registers on both sides of every
engine port see the same edge.

The top's own reports cannot show this, because they time the engine as a
view. Flat timing (``scripts/flat_timing.tcl``, commit ``0c4f207``) now
reports it in every run. It traces the flat netlist from each engine pin to
the registers on both sides, takes their ``clk`` arrival (propagated,
midway between early and late, as the flow's latency report takes it) and
gives the skew as the mean of the engine side minus the mean of the top
side. It also gives the worst setup and hold slack of the paths that start
at the launching registers and cross the engine's pins, and counts the
top's hold buffers (the resizer's ``hold<N>`` instances) in the fan-in of
the engine inputs or the fan-out of its outputs. A figure that cannot be
produced stops the run with a FAIL line.

Result
======

The skew between the registers on either side of the boundary lies between
-34.6 and +9.7 ps at SS and between -13.4 and +27.8 ps at FF in run F1. The
top's tree therefore already gives the engines their insertion delay, and
the offset of about 230 ps that a reading of the T5 latency report
suggested does not exist. That report's row of engine pins adds the
insertion delay from the view, so its 411.8 ps was the engines' register
arrival and not their pin.

The figures below come from the sign-off netlists and parasitics of run
F1, whose checkout stood at commit ``03060a0`` when the top was built. Skew
is engine side minus top side in ps, so a positive value means that the
engine's registers see the edge later. Setup is given at SS and hold at FF,
in ps. The slacks rest on the typical-only SRAM views and are estimates.

=========  =============  ========  ========  ========  ========  =============
Engine     Direction      Skew SS   Skew FF   Setup SS  Hold FF   Hold buffers
=========  =============  ========  ========  ========  ========  =============
u_engine0  top to engine     -26.9     +17.0    +348.3     +38.2              8
u_engine0  engine to top     -34.6      +0.1    +462.4     +38.1            100
u_engine1  top to engine      -1.7     +27.3    +241.4     +36.0             96
u_engine1  engine to top     -19.3      -1.4    +402.8     +35.3             53
u_engine2  top to engine      +9.7     +27.8    +255.0     +26.1             45
u_engine2  engine to top     -10.2      -8.1    +350.1     +34.8             57
u_engine3  top to engine     -23.8     +14.4    +109.5     +43.0              2
u_engine3  engine to top     -34.4     -13.4    +249.1     +40.5              0
=========  =============  ========  ========  ========  ========  =============

The top-to-engine rows at SS read as follows in the run's log. Each engine
has 159 input ports with a register on both sides (lane, levels,
``llr_room`` and reset) and 30 output registers. The paths from those end
at 142 top registers and banks, 140 of them behind ``busy``, and those of
``u_engine0`` also reach 16 registers of the output stage.

.. code-block:: text

   boundary func  slow engine     direction        top     min     max    mean engine     min     max    mean    skew    setup     hold  holds
   boundary func  slow u_engine0  top to engine    159   453.5   489.3   482.5    159   439.8   460.2   455.7   -26.9   +348.3   +158.2      8
   boundary func  slow u_engine1  top to engine    159   459.9   484.4   472.4    159   454.8   475.3   470.7    -1.7   +241.4   +144.0     96
   boundary func  slow u_engine2  top to engine    159   444.5   480.1   470.2    159   464.1   484.5   480.0    +9.7   +255.0    +68.2     45
   boundary func  slow u_engine3  top to engine    159   444.8   483.5   479.2    159   439.6   460.0   455.4   -23.8   +109.5   +137.5      2
   boundary func  slow top hold buffers in all: 6211

Run T6 gave the same picture. Its figures come from the top's sign-off
netlist and parasitics after the ECO round (final stage and sign-off run
made by hand on that database), with the engine of run E8. The skew of
each engine and direction in both runs is compared below, in ps.

=========  =============  ========  ========  ========  ========
Engine     Direction      T6 SS     F1 SS     T6 FF     F1 FF
=========  =============  ========  ========  ========  ========
u_engine0  top to engine     -22.2     -26.9     +18.2     +17.0
u_engine0  engine to top     -28.3     -34.6      +2.4      +0.1
u_engine1  top to engine      -8.2      -1.7     +22.7     +27.3
u_engine1  engine to top     -10.8     -19.3      +2.4      -1.4
u_engine2  top to engine      +8.6      +9.7     +27.1     +27.8
u_engine2  engine to top      -1.8     -10.2      -4.6      -8.1
u_engine3  top to engine     -27.3     -23.8     +11.8     +14.4
u_engine3  engine to top     -26.9     -34.4     -10.4     -13.4
=========  =============  ========  ========  ========  ========

The branch balance of the tree stage already showed engines 0 and 3 as the
early ones at SS. The table below compares each engine branch of F1's
branch report (pin latency plus 216.7 ps, against the 486.8 ps mean of the
top's registers at that stage) with the flat skew into the engine at
sign-off.

=========  ========================  ==========================
Engine     Tree stage, view (ps)     Sign-off, flat (ps)
=========  ========================  ==========================
u_engine0  -16.7                     -26.9
u_engine1  -3.8                      -1.7
u_engine2  -0.9                      +9.7
u_engine3  -10.3                     -23.8
=========  ========================  ==========================

Hold buffers
============

The top of run F1 holds 6,211 hold buffers, and 151 of them lie on paths
into the engines, most on the lane and level inputs of ``u_engine1`` (96)
and ``u_engine2`` (45). That is the whole cost of the offset, since at FF
the engines' port registers see the edge 14 to 28 ps after the top's
launching registers. In run T6, with a 25 ps hold margin, the count was
132 of 2,898. One such path of run T6 runs from ``g_levels[1].copy[0]``
through ``hold3950`` to ``u_engine1/port_levels[0]`` with +35.0 ps of
hold slack. The offset at FF arises because the branches are balanced at
SS only, and from SS to FF the top's registers come about 44% earlier while
the engines' port registers come about 38% earlier (run T6).

The 210 hold buffers on the engine outputs have another cause. In run T6
those sat on ``out_data``, ``out_position`` and ``out_last``, whose loads
include the reorder banks, and the banks' view asks for 50 ps of hold. There
``u_engine0/out_data[0]`` reaches ``u_reorder.g_lane[0].g_bank[1]``
through ``hold1606`` and ``hold1607`` with +25.2 ps.

Verdicts of the runs
====================

The functional runs of F1 passed at both corners.

.. code-block:: text

   PASS flat func  slow  setup WNS    0.016 ns  TNS     0.000 ns  hold WNS    0.024 ns  TNS     0.000 ns  (extracted)
   PASS flat func  fast  setup WNS    0.221 ns  TNS     0.000 ns  hold WNS    0.011 ns  TNS     0.000 ns  (extracted)

Those of T6 passed at SS and failed hold at FF by 2.9 ps inside each
engine, on the scan input of ``port_levels[62]`` from
``u_forward_bmu.prior_stage2[5]``, which does not cross the boundary.

.. code-block:: text

   PASS flat func  slow  setup WNS    0.018 ns  TNS     0.000 ns  hold WNS    0.005 ns  TNS     0.000 ns  (extracted)
   FAIL flat func  fast  setup WNS    0.238 ns  TNS     0.000 ns  hold WNS   -0.003 ns  TNS    -0.011 ns  (extracted)

Every run used the command of the ``flat_run`` rule, by hand and on copies
of the sign-off files, with ``FLAT_SOURCE=final`` and the SS or FF
parasitics of each level. The routed T6 top before its ECO round, with the
flow's own extraction, gave the T6 skews within 2 ps.

The shift-mode runs stop in the boundary report, in T6 and F1 alike. With
``scan_en`` held at 1 by case analysis, OpenSTA drops the unconditioned
rising ``CLK`` to ``GCLK`` arc of the ``ICGx*`` cells, so every register
behind a clock gate has no rising ``clk``. That is 15,827 of the 17,996
register clock pins of the flat design, while the functional mode leaves
none. The script before commit ``0c4f207`` passed the shift mode at SS on
the T6 files with those registers unclocked. The first line below is the
current script on F1 and the second the earlier one on T6.

.. code-block:: text

   FAIL flat_timing: shift slow: boundary: no clk arrival at 16 of 158 registers on the top side, u_engine0 engine to top, first u_output_stage.occupancy[0]$_SDFF_PN0_/CLK
   PASS flat shift slow  setup WNS    4.349 ns  TNS     0.000 ns  hold WNS    0.020 ns  TNS     0.000 ns  (extracted)

Holding ``scan_en`` at 1 on the scan flops' SE pins instead of the port
clocked every register on the placed checkpoints of run T6, and then also
timed ``scan_en`` into the clock gates. That constraint was not used here.

Bad input
=========

In a copy of the T6 top netlist the clock pin of ``u_engine1`` was left
open (``.clk()`` in place of ``.clk(clkbuf_u_engine1_pin_clk)``). The
functional run at SS then stopped in the boundary report (first line
below), while the script before commit ``0c4f207`` passed the same input
with one engine unclocked (second line).

.. code-block:: text

   FAIL flat_timing: func slow: boundary: no clk arrival at 159 of 159 registers on the engine side, u_engine1 top to engine, first u_engine1/port_last$_DFF_P_/CLK
   PASS flat func  slow  setup WNS    0.019 ns  TNS     0.000 ns  hold WNS    0.004 ns  TNS     0.000 ns  (extracted)

Not run
=======

The following were not run.

* ``make checks-flat``, which would write into the flow's build folder. The
  commands of its rules were run by hand.
* The bad input on the F1 files, and the shift mode at FF on F1.
* The typical corner, and the ``hclk`` side, which no engine port uses.
* A bad input for the hold buffer count. Its code was tried only on a copy
  of the placed T6 top with two buffers renamed to ``hold<N>``, which it
  counted on the expected engines.
