================================
Workload Latency and Throughput
================================

.. sectnum::

Measurement
===========

The top level's locked goals hold the worst input-to-output latency at 272
cycles or less and the throughput at 7.99 bits per cycle or more. The
testbench's workload run prints both (``FIGURE latency_max_cycles`` and
``FIGURE throughput_bits_per_cycle``), and the sign-off command takes its
goal figures from the bench check, which runs on the RTL.

The command's gate-level check (gatesim) runs every bench run on the
synthesized and the final netlist of a level, from three random starts and
from all ones, and its logs keep the bench's lines. In the engine's sign-off
run of E8 the workload runs on both netlists printed the lines below, all
eight logs alike.

.. code-block:: text

   gatesim/final/run.test=workload.seed1.log
   FIGURE throughput_bits_per_cycle 8.0000
   FIGURE latency_max_cycles 269
   FIGURE cycles 8613
   BENCH PASS

That check does not cover the hand-off, though. The engine's configuration
puts its netlist at the bench instance ``dut.u_engine0`` with the top as
RTL, and the top's configuration gives the ``det_engine`` macro no model,
so there the engines are RTL. No sign-off check runs the workload on the
top's netlist with the engines' netlists. ``scripts/latency.sh`` does that,
in Verilator with cell functions from the kit's typical Liberty and zero
delay, and judges the two figures against the goals of the locked limits.
``make latency-rtl`` runs it on the RTL, and ``make latency-netlist`` on the
netlists with scan that the sign-off runs of both levels write. ``make
signoff`` runs the latter after both levels.

Runs
====

The runs below were made with Verilator 5.046 on up to three threads, L1
and L2 at commit ``5959ccc``.

====  ===============================================  ==========  ==========
Run   Design                                           Build       Result
====  ===============================================  ==========  ==========
L1    RTL (``make latency-rtl``)                       1.8 min     pass
L2    synthesized netlists of both levels, no scan     11.3 min    pass
L3    placed engine netlist with scan, synthesized     14.5 min    pass
      top
L4    engine's sign-off netlist, synthesized top       11.0 min    pass
L5    sign-off netlists of both levels, with scan      12.0 min    pass
      (``make latency-netlist``)
====  ===============================================  ==========  ==========

The netlists of run L2 come from ``flow/synth.tcl`` with the settings of
each level's make file, run in a separate build folder with its own kit
copy from ``flow/kit_setup.sh``. The engine has 35,024 cells, as in run E7,
and the top 9,392. Both netlists are byte for byte those that the flow's own
synthesis wrote for run E8 (SHA-256 ``a4aac323985676f1`` and
``4063b3450720ff97``, first 16 digits). The script took them with::

   scripts/latency.sh build/latency/synth build/synth/det_top.v build/synth/det_engine.v

and printed the lines below.

.. code-block:: text

   FIGURE latency_max_cycles 269
   FIGURE throughput_bits_per_cycle 8.0000
   PASS latency netlist: worst latency 269 cycles (at most 272)
   PASS latency netlist: throughput 8.0000 bits per cycle (at least 7.99)
   LATENCY PASS netlist

Run L3 took the engine's placed database (stage 4) of run E8, which was in
progress at commit ``2450589``, with its four scan chains stitched, and
wrote its netlist with OpenROAD's ``write_verilog``. It was run beside the
top's synthesized netlist of run L2. The netlist is in the form
that the sign-off netlists take, with SDFH scan flops, repair buffers and
1,326 tap cells without pins, which the script gives empty modules.

Run L4 took the netlist that the engine's sign-off run of E8 wrote
(``layout/final.v``, SHA-256 ``f350060d78245714``), again beside the top's
synthesized netlist.

Run L5 took the netlists with scan that the sign-off runs of both levels
wrote in run F1 (``layout/final.v``, SHA-256 ``9b33f3d23936f30f`` for the
engine and ``ccdb985641da691a`` for the top, 3,926 and 2,260 scan flops),
copied into a separate build folder and run through ``make
latency-netlist`` at commit ``e36da93``. It printed the lines below.

.. code-block:: text

   FIGURE latency_max_cycles 269
   FIGURE throughput_bits_per_cycle 8.0000
   PASS latency netlist: worst latency 269 cycles (at most 272)
   PASS latency netlist: throughput 8.0000 bits per cycle (at least 7.99)
   LATENCY PASS netlist

The figures of the runs are given below.

===========================  ======  ======  ======  ======  ======  ============
Figure                       Bound   L1      L2      L3      L4      L5
===========================  ======  ======  ======  ======  ======  ============
Worst latency (cycles)       272     269     269     269     269     269
Throughput (bits per cycle)  7.99    8.0000  8.0000  8.0000  8.0000  8.0000
Bench cycles                         8613    8613    8613    8613    8613
===========================  ======  ======  ======  ======  ======  ============

The netlists take the same 8,613 cycles as the RTL, and the worst latency
stays 3 cycles under the bound. The sign-off netlists of run F1 meet both
goals with the same figures as the RTL.

Failures seen
=============

The script was seen to fail on three bad inputs, with the lines below.

.. code-block:: text

   FAIL latency: cannot read build/synth/none.v
   FAIL latency: no model for BUFx2_ASAP7_75t_Q
   FAIL latency: netlist cells without a model in build/latency/bad_cell
   FAIL latency rtl: worst latency 269 cycles (at most 268)
   FAIL latency rtl: throughput 8.0000 bits per cycle (at least 8.01)
   LATENCY FAIL rtl

The first is a missing netlist, the second a top netlist in which every
``BUFx2_ASAP7_75t_L`` was renamed to a cell that the kit does not have, and
the third the RTL judged against a copy of the limits with the bounds
tightened to 268 cycles and 8.01 bits per cycle (``LATENCY_LIMITS``). Each
run ended with status 1 and no pass line.

Not checked
===========

Every run starts from the simulator's default state of all zeros, not from
the random starts of the sign-off gate-level check. Zero delay leaves clock
skew and path delays out, which the sign-off timing checks cover. The
synthesized netlists have no scan flops, so run L2 says nothing about the
scan insertion, and runs L3 and L4 have scan only in the engines. Run L5
took the top's netlist as its sign-off run exported it, while the rest of
that run was still going. That run later passed every check but levels.
