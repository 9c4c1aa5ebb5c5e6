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
     - global routing; detailed routing stopped in pass 3
     - -13.2
     - -239
     -
     - 0
     - 1,237 after pass 3
     - 35,101 cells, 56.6% utilization
     - dca14ed
   * - E5
     - det_engine
     - routed, GDS, views, whole sign-off run
     - +49.4
     - 0
     - +5.6
     - 0
     - 0 router, 0 DRC
     - 34,846 cells synthesized, 36,229 placed, 62.9% utilization with
       fill counted out
     - f727bcf
   * - E6
     - det_engine
     - detailed routing, stopped for E7
     -
     -
     -
     -
     -
     - grid of commit 21d4745 on the E5 netlist
     - 20612f2 and the grid
   * - E7
     - det_engine
     - routed, GDS, views, whole sign-off run
     - +50.7
     - 0
     - +7.9
     - 0
     - 0 router, 0 DRC
     - 35,024 cells synthesized, 36,532 placed, IR drop 0.28%
     - 21d4745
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
   * - T3
     - det_top
     - detailed routing on placed engine views
     - +7.8
     - 0
     - +23.6
     - 0
     - 0 router
     - 10,802 cells at placement
     - d5d0472
   * - T4
     - det_top
     - routed, GDS, whole sign-off run
     - +56.2
     - 0
     - +9.9
     - 0
     - 0 router, 0 DRC
     - 14,249 cells placed, 61.2% utilization with macros
     - 20612f2
   * - T5
     - det_top
     - routed, GDS, whole sign-off run on the E7 engine
     - +27.1
     - 0
     - +13.6
     - 0
     - 0 router, 3,633 DRC (M4.W.3, in the engines)
     - 13,726 cells placed, 61.1% utilization with macros, IR drop 1.90%
     - bef714c
   * - E8
     - det_engine
     - routed, GDS, whole sign-off run on the 54% outline
     - +21.2
     - 0
     - +1.1
     - 0
     - 0 router, 16 DRC (M4.AUX.3, macro via landings)
     - 36,556 cells placed, 54.0% at the floorplan, IR drop 0.26%
     - 3865a0e
   * - T6
     - det_top
     - routed on the E8 engine; ECO round and sign-off run by hand
     - +37.8 (flow)
     - 0
     - -1.0 (flow)
     - 0
     - 0 router; after the ECO round 11,430 routing-check markers
     - 14,034 cells at global route, die 164.7 x 443.9 um
     - c6238f8
   * - F1
     - det_engine
     - clean build through GDS and whole sign-off run (SIGNOFF PASS)
     - +17.7
     - 0
     - +14.7
     - 0
     - 0 router, 0 DRC (36 of 110 windows)
     - 38,255 cells placed, 54.0% at the floorplan, IR drop 0.31%
     - 03060a0
   * - F1
     - det_top
     - routed, ECO stage passed through, whole sign-off run
     - +20.3
     - 0
     - +22.5
     - 0
     - 0 router, 0 DRC
     - 17,370 cells placed, die 73,107 um2, IR drop 2.05%
     - 06d6ca5
   * - X1
     - det_top
     - F1's routed top less 124 hold buffers, ECO repair round, final
       stage, sign-off routing, lvs and timing only
     - +1.6
     - 0
     - +7.3
     - 0
     - 0 router, drc not run
     - 60 hold and 2 slew buffers added, 0 unchanged cells moved
     - d42d9e1
   * - G1
     - det_engine
     - one make signoff from a fresh clone (SIGNOFF PASS)
     - +17.7
     - 0
     - +14.7
     - 0
     - 0 router, 0 DRC (36 of 110 windows)
     - database equal to F1's, 38,255 cells placed, IR drop 0.31%
     - d42d9e1
   * - G1
     - det_top
     - same invocation, ECO stage passed through, SIGNOFF PASS and every
       own check passed
     - +20.3
     - 0
     - +22.5
     - 0
     - 0 router, 0 DRC
     - database equal to F1's, 17,370 cells placed, die 73,107 um2,
       IR drop 2.05%
     - d42d9e1
   * - R1 to R10
     - det_top
     - G1's top stages rebuilt on G1's inputs under other processor
       counts, homes, paths, randomization and libm variants
     -
     -
     -
     -
     -
     - place stage differs from G1 in 4 orientations, all other stages
       equal (``repeat.rst``)
     - d42d9e1
   * - X2
     - det_top
     - G1's routed top less 124 hold buffers, incremental ECO round, final
       stage, sign-off routing, lvs and timing (second round)
     - +20.0
     - 0
     - -1.4
     -
     - 0 router
     - 35 hold buffers, 17,506 of 17,637 signal nets kept their wires;
       first round -12.7 ps setup (wire-load estimates)
     - 32bbb1c
   * - X3
     - det_engine
     - G1's routed engine less 46 hold buffers, incremental ECO round,
       final stage, sign-off routing, lvs and timing
     - +17.2
     - 0
     - +8.4
     -
     - 0 router
     - 35 hold buffers, 38,260 of 38,341 signal nets kept their wires,
       untouched endpoints lost at most 2.0 ps of setup
     - 32bbb1c
   * - X4
     - det_engine
     - development engine routed with the new margins, ECO round,
       stopped in routing to free cores
     - +23.2 before
     -
     - +7.8 before
     -
     - not finished
     - 1 hold buffer inserted by the round
     - 1af0ec4
   * - X5
     - det_engine
     - G2's routed engine, ECO round with the router-stop handling
     - +26.3
     -
     - +9.7
     -
     - 51 router (kept clock root wires against the rails, X12)
     - 1 hold buffer, router stop handled once, stage failed
     - d49ab80
   * - X6
     - det_top
     - X2's second-round top (hold -1.4 ps), ECO with repeated rounds
     -
     -
     -
     -
     - 67, 61, 61 after three passes, ended with the session
     - 5 hold buffers in the first round
     - d49ab80
   * - G2
     - det_engine
     - one make signoff from a fresh clone, stopped in the engine's ECO
       round on a router stop (DRT-1231)
     - +26.4
     - 0
     - +6.3
     - 0
     - 0 router before the ECO round
     - 1,099 hold buffers routed (80.1 um2), extracted slack before the
       ECO round
     - 32bbb1c
   * - X7
     - det_engine
     - G2's routed engine, ECO round with fill
       returned to its sites
     -
     -
     -
     -
     -
     - 1 hold buffer, then DPL-0033 (38,971
       overlaps of new fill over returned fill)
     - 20756cf
   * - X8
     - det_engine
     - G2's routed engine, ECO round with
       returned fill locked
     -
     -
     -
     -
     - 52, 51 router
     - 1 hold buffer, no new fill, stopped
       by hand after two passes
     - 2e26c2e
   * - X9
     - det_top
     - X2's second-round top, ECO hold
       margin 8 ps
     -
     -
     -
     -
     - 68, 61 router
     - 16 endpoints, 15 hold buffers, stopped
       by hand after two passes
     - af7614d
   * - X10
     - det_top
     - as X9 at the next commit
     -
     -
     -
     -
     -
     - stopped by hand before routing
     - 576614c
   * - X11
     - det_engine
     - G2's routed engine, ECO round with kept
       nets routed without non-default rules
     -
     -
     -
     -
     - 2 router after the first pass
     - result lost in the machine's
       restart
     - 576614c
   * - X12
     - det_engine
     - G2's routed engine unchanged, rules of
       15 clock nets removed, one router pass
     -
     -
     -
     -
     - 0 router
     - 848 s on 8 threads
     - scratch
       probe
   * - G3
     - det_engine
     - clean run, stopped by hand in detailed
       routing after X7
     -
     -
     -
     -
     -
     - matched G2: 1,086 + 13 hold
       buffers
     - 20756cf
   * - G4
     - det_engine
     - clean run, stopped by hand in detailed
       routing after X8
     -
     -
     -
     -
     -
     - matched G2: 1,086 + 13 hold
       buffers
     - af7614d
   * - G5
     - det_engine
     - clean run, ended by the machine's restart
       in detailed routing
     -
     -
     -
     -
     -
     -
     - 576614c
   * - G6
     - det_engine
     - one make signoff from a fresh clone,
       engine signed off
     - +26.3
     - 0
     - +9.7
     - 0
     - 0
     - 1,100 hold buffers (80.2 um2), 5,140.7
       um2 of cells, 56.19 mW
     - 576614c
   * - G6
     - det_top
     - same run, sign-off failed on hold at
       the west sample ports
     - +30.9
     - 0
     - -8.6
     - 0
     - 0
     - 493 hold buffers (35.9 um2), 1,822.5
       um2 of cells, 262.6 mW
     - 576614c
   * - X13
     - det_top
     - G6's routed top, ECO with port
       references, final stage, sign-off slack
     - +29.6
     - 0
     - +3.2
     -
     - 0 router
     - 626 hold buffers (45.6 um2), 1,832.2
       um2 of cells, 262.6 mW
     - b11b62d
   * - X14
     - det_engine
     - G6's routed engine, ECO with port
       references
     - +26.3
     - 0
     - +9.7
     -
     - 0 router
     - database equal to G6's
     - b11b62d
   * - G7
     - det_engine
     - one make signoff from a fresh clone,
       engine signed off, every database
       equal to G6's
     - +26.3
     - 0
     - +9.7
     - 0
     - 0
     - 1,100 hold buffers (80.2 um2), 5,140.7
       um2 of cells, 56.19 mW
     - a640897
   * - G7
     - det_top
     - same run, top signed off (ECO output
       equal to X13's); flat hold at FF -4.2
       and the floorplan chains rule failed
     - +29.6
     - 0
     - +3.2
     - 0
     - 0
     - 626 hold buffers (45.6 um2), 1,832.2
       um2 of cells, 262.65 mW
     - a640897
   * - X15
     - det_top
     - G7's routed top, ECO with the engine
       view's early derate, final stage,
       sign-off slack; flat timing passed
     - +30.9
     - 0
     - +3.2
     -
     - 0 router
     - 644 hold buffers (46.9 um2), 1,833.6
       um2 of cells; flat hold +1.6 at FF
     - ee24ac7
   * - X16
     - both
     - G7's placement stages again, floorplan
       check with the placement-order plan
     -
     -
     -
     -
     -
     - placed databases equal to G7's
     - b68a80c
   * - X17
     - det_top
     - top rebuilt with the derate on G7's
       engine, stopped in detailed routing
     - -11.4
     - -135.5
     - +11.9
     - 0
     -
     - 535 hold buffers inserted before
       routing, 1,830.2 um2 of cells
     - ee24ac7
   * - G8
     - det_engine
     - one make signoff from a fresh clone,
       two invocations on one build folder;
       engine signed off, equal to G7's
     - +26.3
     - 0
     - +9.7
     - 0
     - 0
     - 1,100 hold buffers (80.2 um2), 5,140.7
       um2 of cells, 56.19 mW
     - 30ddf64, 6e46c26
   * - G8
     - det_top
     - first invocation signed off, flat hold
       at FF -4.1 failed; second, with flat
       port references in the ECO round,
       signed off with every own check
     - +8.2
     - 0
     - +9.6
     - 0
     - 0
     - 807 hold buffers (58.9 um2), 1,830.1
       um2 of cells, 262.70 mW
     - 6e46c26
   * - X18
     - det_top
     - G8's routed top, ECO stage with flat
       port references by hand on 6 threads
     - +5.0
     -
     - +5.0
     -
     - 0
     - summary equal to G8's second ECO
       round, 89 cells added
     - 6e46c26

Records
=======

The records below give the cause and the fix of each decisive run.

==============================  ===============================================
Record                          Runs
==============================  ===============================================
``sizing.rst``                  S1, the choice of ``STATES``
``engine_placement.rst``        E1 and E2
``engine_route.rst``            E3, E4, E5 and E7
``top_placement.rst``           T1
``top_route.rst``               T2, T3, T4 and T5
``checks.rst``                  own check scripts on planted faults
``closure.rst``                 E8, T6, F1, X1 and G1, class by class
``hold.rst``                    G1's hold buffers by endpoint and cause, and
                                the hold margin from G1's measured loss
``repeat.rst``                  R1 to R12, the first stage that differs
``release.rst``                 X2 to X17 and G2 to G7, release 1.1
``held_copy.rst``               G8 and X18, the held copy and shift views
``scan.rst``                    scan chains against the stitching plan
``boundary.rst``                clock skew across the engine boundary
``mutants.rst``                 the verdict on engine mutant 98
``latency.rst``                 workload latency on RTL and netlists
``ci.rst``                      CI time
==============================  ===============================================

Pictures
========

``det_top.png`` (run G8, 800 pixels tall) and ``det_engine.png`` (run G7,
whose engine equals G6's and G8's, 400 pixels tall with
``PICTURE_HEIGHT=400``) are
generated by ``flow/picture.py`` from each run's GDS. The pictures of
release 1.0 (runs F1 and G1) are those of commit e09f8f6.
