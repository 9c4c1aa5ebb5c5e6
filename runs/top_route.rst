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
