=====================
Rinkite-DET Run Table
=====================

.. sectnum::

Runs
====

Every run that decided something is listed below, failed ones too. Slack is
in picoseconds at the slow corner (SS, 0.63 V, 100 C) with scan flops, clock
gates, 5% derates and the specified uncertainty. Before the clock tree the
clocks are ideal and the parasitics are the placer's estimates. From the tree
on, slack is the worst of the slow and fast corners. Hold is not
repaired before the clock tree, so it is left blank there. Figures that rest
on the SRAM views are estimates, since those views are typical only.

.. list-table::
   :header-rows: 1
   :widths: 6 10 12 8 8 7 8 6 18 9

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area and cells
     - Commit
   * - S1
     - det_engine
     - synthesis
     -
     -
     -
     -
     -
     - 33,861 cells, 3,403 flops, 5,202 um2 with macros
     - 7f15bac
   * - E1
     - det_engine
     - global placement
     - -439.8
     - -174,301
     -
     -
     -
     - 60% utilization
     - before 7f15bac
   * - E2
     - det_engine
     - detailed placement
     - +87.6
     - 0
     -
     -
     -
     - 33,472 cells and 1,204 taps, 54.1% utilization, core 9,509 um2
     - 7f15bac
   * - E3
     - det_engine
     - global routing; detailed routing stopped (DRT-0255)
     - +10.2
     - 0
     - -1.9
     - 0
     -
     - 35,230 cells, 56.6% utilization
     - dca14ed
   * - E4
     - det_engine
     - global routing; detailed routing in progress
     - -13.2
     - -239
     -
     - 0
     - 11,079 after pass 1
     - 35,101 cells, 56.6% utilization
     - dca14ed
   * - T1
     - det_top
     - detailed placement
     - +4.7
     - 0
     - -8.2
     -
     -
     - 9,824 cells and 7,793 taps, die 159.3 x 443.9 um
     - dab3a33
   * - T2
     - det_top
     - routed, GDS, whole sign-off run
     - +22.1
     - 0
     - -50.5
     - 0
     - 0 router
     - 11,181 cells, 60.6% utilization with macros
     - dca14ed

Records
=======

The records below give the cause and the fix of each decisive run.

==============================  ===============================================
Record                          Runs
==============================  ===============================================
``sizing.rst``                  S1, the choice of ``STATES``
``engine_placement.rst``        E1 and E2
``engine_route.rst``            E3 and E4
``top_placement.rst``           T1
``top_route.rst``               T2
==============================  ===============================================
