=====================================
Clock Skew at the Engine Boundary, T6
=====================================

.. sectnum::

Design
======

Every engine port is registered inside the engine, and every top-level
driver of an engine input is a flop. The top's ``clk`` tree brings each
engine branch to the common target as the latency at the engine's clock pin
plus the engine's own insertion delay, which is the midpoint of the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of the engine's
timing view. For the engine of run E8 that midpoint is 216.7 ps at SS and
132.8 ps at FF. If the balance holds, the registers on both sides of every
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
-28.3 and +8.6 ps at SS and between -10.4 and +27.1 ps at FF. The top's
tree therefore already gives the engines their insertion delay, and the
offset of about 230 ps that a reading of the T5 latency report suggested
does not exist. That report's row of engine pins adds the insertion delay
from the view, so its 411.8 ps was the engines' register arrival and not
their pin.

The figures below come from run T6: the top's sign-off netlist and
parasitics after its ECO round (final stage and sign-off run made by hand
on that database), with the sign-off netlist and parasitics of the engine
of run E8. Skew is engine side minus top side in ps, so a positive value
means that the engine's registers see the edge later. Setup is given at SS
and hold at FF, in ps. The slacks rest on the typical-only SRAM views and
are estimates.

=========  =============  ========  ========  ========  ========  =============
Engine     Direction      Skew SS   Skew FF   Setup SS  Hold FF   Hold buffers
=========  =============  ========  ========  ========  ========  =============
u_engine0  top to engine     -22.2     +18.2    +379.7     +21.7              0
u_engine0  engine to top     -28.3      +2.4    +460.6     +23.2             56
u_engine1  top to engine      -8.2     +22.7    +277.7     +18.3            114
u_engine1  engine to top     -10.8      +2.4    +411.5     +18.3             31
u_engine2  top to engine      +8.6     +27.1    +287.2     +17.1             18
u_engine2  engine to top      -1.8      -4.6    +333.0     +17.9             26
u_engine3  top to engine     -27.3     +11.8    +166.2     +34.0              0
u_engine3  engine to top     -26.9     -10.4    +243.8     +39.3              0
=========  =============  ========  ========  ========  ========  =============

The top-to-engine rows at SS read as follows in the run's log. Each engine
has 159 input ports with a register on both sides (lane, levels,
``llr_room`` and reset) and 30 output registers. The paths from those end at
142 top registers and banks, 140 of them behind ``busy``, and those of
``u_engine0`` also reach 16 registers of the output stage.

.. code-block:: text

   boundary func  slow engine     direction        top     min     max    mean engine     min     max    mean    skew    setup     hold  holds
   boundary func  slow u_engine0  top to engine    159   449.1   478.2   474.3    159   435.9   456.2   452.1   -22.2   +379.7   +107.0      0
   boundary func  slow u_engine1  top to engine    159   458.4   479.0   476.5    159   452.1   472.5   468.3    -8.2   +277.7    +79.5    114
   boundary func  slow u_engine2  top to engine    159   442.6   479.5   468.8    159   461.3   481.6   477.4    +8.6   +287.2    +64.6     18
   boundary func  slow u_engine3  top to engine    159   442.9   483.9   479.4    159   435.9   456.2   452.1   -27.3   +166.2   +138.4      0
   boundary func  slow top hold buffers in all: 2898

The branch balance of the tree stage already showed engines 0 and 3 as the
early ones at SS. The table below compares each engine branch of the run's
branch report (pin latency plus 216.7 ps, against the 485.8 ps mean of the
top's registers at that stage) with the flat skew at sign-off.

=========  ========================  ==========================
Engine     Tree stage, view (ps)     Sign-off, flat (ps)
=========  ========================  ==========================
u_engine0  -15.5                     -22.2
u_engine1  -2.6                      -8.2
u_engine2  +0.3                      +8.6
u_engine3  -9.1                      -27.3
=========  ========================  ==========================

Hold buffers
============

The top holds 2,898 hold buffers, and 132 of them lie on paths into the
engines, 114 on the lane and level inputs of ``u_engine1`` and 18 on those
of ``u_engine2``. That is the whole cost of the offset, since at FF the
engines' port registers see the edge 12 to 27 ps after the top's launching
registers. One such path runs from ``g_levels[1].copy[0]`` through
``hold3950`` to ``u_engine1/port_levels[0]`` with +35.0 ps of hold slack.
The offset at FF arises because the branches are balanced at SS only, and
from SS to FF the top's registers come about 44% earlier while the engines'
port registers come about 38% earlier.

The 113 hold buffers on the engine outputs have another cause. They sit on
``out_data``, ``out_position`` and ``out_last``, whose loads include the
reorder banks, and the banks' view asks for 50 ps of hold
(``u_engine0/out_data[0]`` into ``u_reorder.g_lane[0].g_bank[1]``, with
``hold1606`` and ``hold1607``, at +25.2 ps).

Verdicts of the runs
====================

The functional runs at both corners gave the verdicts below. The failure
at FF lies inside each engine, on the scan input of
``port_levels[62]`` from ``u_forward_bmu.prior_stage2[5]``, and does not
cross the boundary.

.. code-block:: text

   PASS flat func  slow  setup WNS    0.018 ns  TNS     0.000 ns  hold WNS    0.005 ns  TNS     0.000 ns  (extracted)
   FAIL flat func  fast  setup WNS    0.238 ns  TNS     0.000 ns  hold WNS   -0.003 ns  TNS    -0.011 ns  (extracted)

Both runs used the command of the ``flat_run`` rule, by hand and on copies
of the T6 files, with ``FLAT_SOURCE=final`` and the SS or FF parasitics of
each level. The routed top before its ECO round, with the flow's own
extraction, gave the same skews within 2 ps.

The shift-mode runs stop in the boundary report. With ``scan_en`` held at 1
by case analysis, OpenSTA drops the unconditioned rising ``CLK`` to
``GCLK`` arc of the ``ICGx*`` cells, so every register behind a clock gate
has no rising ``clk``. That is 15,827 of the 17,996 register clock pins of
the flat design, while the functional mode leaves none. The script before
commit ``0c4f207`` passed the shift mode at SS on the same files with
those registers unclocked. The first line below is the current script and
the second the earlier one.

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
* The databases of run F1, which had not reached the top when these
  figures were taken.
* The typical corner, and the ``hclk`` side, which no engine port uses.
* A bad input for the hold buffer count. Its code was tried only on a copy
  of the placed T6 top with two buffers renamed to ``hold<N>``, which it
  counted on the expected engines.
