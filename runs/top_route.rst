========================================
Top Clock Tree, Routing and Sign-off, T2
========================================

.. sectnum::

Run T2
======

``det_top`` was taken from its placed database (run T1) through the clock
trees, repair at the slow and fast corners, global and detailed routing,
fill and a GDS, with the engines as macros whose views come from the placed
engine (run E2). Its netlist predates the commits after ``dab3a33``, so the
RTL checks below compare it with newer RTL. The stage summaries read as
follows.

.. code-block:: text

   5_cts              setup WNS 0.0 ps  hold WNS   0.0 ps  slow 3.3/9.5    fast 206.8/8.8
   6_1_global_route   setup WNS 0.0 ps  hold WNS   0.0 ps  slow 9.2/23.9   fast 191.0/9.9  overflow 0
   6_2_detail_route   DRC 0  run time 3368 s
   6_final            setup WNS 0.0 ps  hold WNS -49.3 ps  slow 21.1/-18.7 fast 238.2/-49.3

The ``clk`` tree balances the engine pins, the reorder banks and the top's
registers, as the latency report below shows (rising edge, ps).

.. code-block:: text

   corner clock  group                         pins      min      max     mean     skew
   slow   clk    det_engine pins                  4    411.4    432.7    425.4     21.3
   slow   clk    fakeram7_64x21 pins              8    407.9    434.4    427.6     26.4
   slow   clk    registers, all                1739    418.1    449.1    429.1     30.9
   slow   hclk   registers, all                 136    105.4    111.3    109.1      5.9
   fast   clk    registers, all                1739    222.8    288.2    266.8     65.4

Whole sign-off run
==================

``signoff run signoff/det_top.toml`` was run on that database. The checks
ended as listed below.

=========================================  ==========================================
Check                                      Result
=========================================  ==========================================
lock, design, bench, coverage, mutants     pass (lines 100%, branches 99.4%,
                                           mutants 93.3%, control 90%)
size, placement, macros, grid, routing     pass (0 router violations)
corners, parasitics, clocks, sdc,          pass
constrained, exceptions, goals
gatesim, rtl                               fail, the netlist predates the RTL
equiv, structure                           fail, two drivers on ``scan_out[16]``
                                           and ``scan_out[17]`` (tie and chain)
crossings                                  fail, one unlisted bit of the SECTORS
                                           count
slack                                      fail, hold -50.5 ps at FF, shift setup
                                           -847 ps through the test-mode reset
                                           bypass
electrical                                 fail, 3.84 ns slew on ``scan_en`` into
                                           the engines
power, ir, drc, lvs, levels, record        error, see ``signoff/pending``
=========================================  ==========================================

The main figures of the run are below.

==================================  ============
Figure                              Value
==================================  ============
Functional setup slack, SS          +22.1 ps
Functional hold slack, FF           -50.5 ps
Clock latency (clk, SS)             359 ps
Clock skew                          54.5 ps
Port skew                           36.8 ps
Clock slew                          25.8 ps
Wire length                         143,340 um
Utilization with macros             60.6%
==================================  ============

Each failure stands in ``signoff/pending`` with its cause. The fixes for the
two drivers on the scan outputs, the hold repeaters and margin, the shift
constraint that holds ``rst_n`` released, the unlisted crossing bit and the
constant read-data bits are in the scripts and configuration, and the top is
being taken through the flow again. DRC, LVS and the levels check wait for
the routed engine's GDS.

Run T3
======

Run T3 took the top with the RTL of commit d5d0472 through the clock trees
and detailed routing on views of the placed engine of run E5, to see the
top-level timing before the routed engine existed. It placed with +10.5 ps,
held +6.5 ps of setup and +23.5 ps of hold after the trees, +7.8 and +23.6
ps at global routing with no overflow, and routed clean in 76 minutes on four
threads beside the engine's routing. It was stopped there, because every
top-level stage depends on the engine's views and is run again on the routed
ones (run T4).

Run T4
======

Run T4 is the top on the routed engine of run E5 (commits d5d0472 to
20612f2), on eight threads. The stage summaries read as follows, slack as
setup and hold in ps at the slow and fast corners, from the flow's own
extraction at the final stage.

.. code-block:: text

   4_placed           setup WNS -3.5 ps   TNS -35.9 ps   10,811 cells and 7,793 taps
   5_cts              slow 11.4/27.4   fast 204.9/14.5
   6_1_global_route   slow 11.7/25.0   fast 203.1/25.0   overflow 0
   6_2_detail_route   DRC 0   run time 2243 s   violations 3642, 364, 158, 8, 0
   6_final            slow 54.4/14.8   fast 240.0/9.9

The placed slack is within the -60 ps that placement may leave, and the
trees recover it. The ``clk`` tree balances the engine pins, the reorder
banks and the top's registers, as the latency report below shows (rising
edge, ps). The engine rows add the engine's own insertion delay from its
view.

.. code-block:: text

   corner clock  group                       pins      min      max     mean     skew
   slow   clk    det_engine pins                4    390.4    419.6    405.4     29.2
   slow   clk    fakeram7_64x21 pins            8    363.0    411.5    392.3     48.5
   slow   clk    registers, all              2128    370.6    428.2    401.5     57.5
   slow   hclk   registers, all               136     96.8    105.2    101.0      8.5
   fast   clk    registers, all              2128    218.5    268.5    242.4     49.9

Both top chains end on ordinary flops: chain 16 holds 2,128 ``clk`` flops
and chain 17 holds 136 ``hclk`` flops.

``signoff run signoff/det_top.toml`` on this database ended as listed below.
Rows of the pending list that had been settled by the run were reported as
stale and have been removed.

=========================================  ==========================================
Check                                      Result
=========================================  ==========================================
lock, design, bench, coverage, mutants     pass (lines and branches 100%, mutants
                                           96.7%, control 85%)
size, equiv, rtl, structure, crossings     pass
placement, macros, grid, routing, drc,     pass (0 router violations, 0 DRC, LVS
lvs, power                                 traced to the pins, 262 mW)
corners, parasitics, slack, clocks, sdc,   pass (setup +56.2 ps at SS, hold +9.9 ps
constrained, exceptions, goals             at FF, skew 57.5 ps, port skew 30.9 ps)
gatesim                                    fail from random start states, as the
                                           engine's (run E5)
electrical                                 fail, 6 pins up to 0.357 ns at SS and 15
                                           scan-enable pins up to 0.324 ns at FF
                                           against 0.32 ns
ir                                         fail, 3.15% on VDD and 2.83% on VSS at a
                                           reorder bank against 2.5%
levels                                     fail, the engine's run says FAIL
record                                     error, no row in runs/signoff.csv
=========================================  ==========================================

.. code-block:: text

   FAIL  ir           0 of 3 items passed, 775 s
           fail drop/VDD: 3.148 % (at most 2.5), 22 mV at
           u_reorder.g_lane[3].g_bank[0].u_bank.u_macro (132.355, 274.368)
   FAIL  electrical   9 of 14 items passed, 78 s
           fail slew/func/SS: 6 pins over; worst _12074_/B 0.3573 ns
           (at most 0.32), _12075_/A2 0.3572 ns (at most 0.32)

The reorder banks had no straps of their own and hung from the core's M5
straps every 5.4 um. OpenROAD's analyzer, which gives 3.04% for that grid
with the feed points at the M9 pins, gives 1.58% once each bank has M5
straps every 0.72 um joined to the M6 straps above. The slews over the
limit were met by the global-route estimate and rose by up to 12% with
extraction, and hold repair had loaded the scan-enable tree after the last
design-rule repair. The top now repairs slew with a 15% margin, also after
hold repair. An ECO of the routed database with the same repair was tried
on a copy of T4: its incremental routing began with 162,550 violations in
the first pass and was stopped, so the fix goes into global routing
instead. Both changes are in commit 21d4745 and wait for the engine of
run E7.

Flat timing
===========

``make CHECKS_SOURCE=final checks-flat`` timed the top's and the four
engines' sign-off netlists together, each with its own extracted
parasitics, in both modes at both corners. Every run passed, as listed
below. The worst hold path at FF lies inside engine 3, from
``u_forward_bmu.prior_stage2[6]`` to ``port_levels[116]``, and reads 3.6 ps
less than the engine's own worst hold (+5.6 ps). Its cause was not
examined.

.. code-block:: text

   PASS flat func  slow  setup WNS 0.049 ns  TNS 0.000 ns  hold WNS 0.015 ns  TNS 0.000 ns  (extracted)
   PASS flat func  fast  setup WNS 0.246 ns  TNS 0.000 ns  hold WNS 0.002 ns  TNS 0.000 ns  (extracted)
   PASS flat shift slow  setup WNS 4.351 ns  TNS 0.000 ns  hold WNS 0.015 ns  TNS 0.000 ns  (extracted)
   PASS flat shift fast  setup WNS 4.571 ns  TNS 0.000 ns  hold WNS 0.007 ns  TNS 0.000 ns  (extracted)

Own checks on the routed levels
===============================

``make CHECKS_SOURCE=final checks-scan-engine checks-scan-top
checks-keepout checks-xcheck`` ran on the final databases of E5 and T4 and
printed the lines below.

.. code-block:: text

   SCAN PASS det_engine: 4 chains
   PASS chain 16 scan_in[16] to scan_out[16] on clk   length 2128  out after 2128 cycles
   PASS chain 17 scan_in[17] to scan_out[17] on hclk  length  136  out after  136 cycles
   SCAN PASS det_top: 18 chains
   PASS keepout_pins: 0 of 327 signal ports inside the keep-out (x from 127.44 um, y from 295.92 um)
   PASS keepout_wires: 14571 routed signal nets, 236760 shapes, 0 inside the keep-out
   XCHECK PASS: no control output or state unknown from the end of reset through 6 sectors

Run T5
======

Run T5 is the top on the signed-off engine of run E7, with the fixes of
commit 21d4745: each reorder bank has M5 straps every 0.72 um joined to
M6, and slew is repaired with a 15% margin, also after hold repair. The
stage summaries read as follows.

.. code-block:: text

   4_placed           setup WNS +7.2 ps   10,345 cells and 7,793 taps
   5_cts              slow -12.5/26.3   fast 193.4/11.9
   6_1_global_route   slow -20.1/25.1   fast 180.7/25.0   overflow 0
   6_2_detail_route   DRC 0   run time 2353 s   violations 4067, 354, 217, 1, 0
   6_final            slow 21.5/15.9   fast 216.4/13.6

The later slew repair costs setup after the trees (-12.5 ps against +11.4
ps in T4), which routing recovers. The latency report of the final stage
is below (rising edge, ps).

.. code-block:: text

   corner clock  group                       pins      min      max     mean     skew
   slow   clk    det_engine pins                4    400.1    424.6    411.8     24.5
   slow   clk    fakeram7_64x21 pins            8    364.0    386.0    377.6     21.9
   slow   clk    registers, all              2124    372.3    419.3    404.8     46.9
   slow   hclk   registers, all               136     96.5    106.8    100.7     10.3
   fast   clk    registers, all              2124    215.6    268.3    245.3     52.7

``signoff run signoff/det_top.toml --record`` on this database, with the
engine's run E7 passing, ended as below. The record wrote the top's row of
``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF FAIL det_top (not signed off): 27 passed; failed: drc, electrical;
   not applicable: frozen, antenna, rebuilt, faults, record
   FAIL  drc          3 of 4 items passed, 1356 s
           fail rule/M4.W.3: 3633 of 'M4 vertical width may not be an even
           integer multiple of its minimum width' at (19.49, 56.81) in det_top
   FAIL  electrical   9 of 13 items passed, 67 s
           fail slew/func/SS: 4 pins over; worst _08810_/A1 0.3753 ns (at most 0.32)

Gate-level runs from random start states (24 of 24), the RTL match, IR
drop (1.79% on VDD and 1.90% on VSS against 2.5%), levels, LVS, power
(263 mW) and timing (setup +27.1 ps at SS, hold +13.6 ps at FF) passed.
The four misses of run T4 are settled.

Two misses are new. The slews over the limit all lie on one net,
``out_position[18]``, which engine 3's output buffer drives unbuffered
across about 160 um to two gates in the east column, while the engine's
port budget assumes a 5 fF load. The DRC markers lie inside the engines at
the sample banks, where the grid of commit 21d4745 joins the banks' M4
rails to M5 straps 0.216 um wide. The engine's own run E7 checked 36 of its
110 DRC windows and did not meet them, so its ``SIGNOFF PASS`` does not
cover that grid. Both misses stand in ``signoff/pending``.

Flat timing and the own checks ran on the sign-off netlists and
parasitics of E7 and T5, and all passed.

.. code-block:: text

   PASS flat func  slow  setup WNS 0.030 ns  TNS 0.000 ns  hold WNS 0.017 ns  TNS 0.000 ns  (extracted)
   PASS flat func  fast  setup WNS 0.222 ns  TNS 0.000 ns  hold WNS 0.008 ns  TNS 0.000 ns  (extracted)
   PASS flat shift slow  setup WNS 4.353 ns  TNS 0.000 ns  hold WNS 0.015 ns  TNS 0.000 ns  (extracted)
   PASS flat shift fast  setup WNS 4.557 ns  TNS 0.000 ns  hold WNS 0.008 ns  TNS 0.000 ns  (extracted)
   SCAN PASS det_top: 18 chains
   PASS keepout_pins: 0 of 327 signal ports inside the keep-out
   PASS keepout_wires: 14063 routed signal nets, 242997 shapes, 0 inside the keep-out
   XCHECK PASS: no control output or state unknown from the end of reset through 6 sectors
