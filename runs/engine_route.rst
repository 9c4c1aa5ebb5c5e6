===================================
Engine Clock Tree and Routing, E3
===================================

.. sectnum::

Run E3
======

The engine was taken from its placed database (run E2) through the clock
tree, repair at the slow and fast corners, global routing and detailed
routing. The stage summary below comes from the stage reports. Slack is in
picoseconds, worst over both corners from the tree on.

.. code-block:: text

   stage              setup WNS  setup TNS  hold WNS   hold TNS   cells  area um2  util%  run s
   4_placed               87.57       0.00       n/a        n/a   33472    4701.4   54.1     69
   5_1_cts               -95.43   -6755.34   -282.11 -114501.70   34156    4831.9   55.6    120
   5_2_cts_repair         20.16       0.00      9.47       0.00   35182    4907.1   56.5    174
   6_1_global_route       10.23       0.00     -1.89      -1.89   35230    4916.7   56.6    248

The tree is built from BUFx12 with the clock wires estimated on M5. The six
SRAMs are taken off the tree while it is built and each gets a buffer beside
the nearest leaf buffer of the ungated registers afterwards. The latencies at
the registers are given below.

==========  ===============  ===============  ==================  ============
Corner      Register mean    Register skew    Bank mean           File mean
==========  ===============  ===============  ==================  ============
Slow        259 ps           41 ps            274 ps              304 ps
Fast        152 ps           26 ps            160 ps              178 ps
==========  ===============  ===============  ==================  ============

The scan enable reached all 3,407 SE pins unbuffered, because repair of the
placed design skips an input under case analysis (13.7 ns of slew). The tree
stage now inserts a port buffer and a 52-buffer tree for it, and every stage
after the tree releases the scan enable so that the shift paths get hold
repair (1,017 hold buffers). Global routing finished with no overflow on M2
to M6 and 221,019 um of wire.

Detailed routing stopped in its first pass after about 50 minutes.

.. code-block:: text

   [ERROR DRT-0255] Maze Route cannot find path of net
       clkbuf_macro_u_banks_g_bank_0_u_bank_u_macro_clk in worker of routeBox
       ( 11970 39900 ) ( 15960 43890 ).
   [ERROR DRT-0255] Maze Route cannot find path of net
       u_banks.g_bank\[2\].u_bank.read_data\[22\] ...
   [ERROR DRT-0255] Maze Route cannot find path of net
       u_banks.g_bank\[3\].u_bank.read_data\[11\] ...

The SRAM pins line up with the M4 tracks only when a macro's origin is a
whole number of M4 pitches (0.048 um) from the die's origin. The floorplan
had stacked the macros on the 0.27 um row grid with 0.54 um gaps, so only
bank 1 (y = 42.72 um) was on the track grid, and every failed net belonged to
an off-grid bank. The floorplan now snaps each macro origin and gap to the M4
pitch (commit dca14ed). The engine is being taken through the flow again from
the floorplan, so no routed database, GDS, routed view or sign-off run of the
engine exists yet.

The global-route database also held 77 maximum-slew violations on SE and LLR
data pins. A final design-rule repair was added after the timing repairs of
both repair stages, and it has not run yet.

Run E4
======

The engine was taken through the flow again with every macro origin on the
M4 pitch (commit dca14ed). The sample banks now stand at y = 36.288, 42.864,
49.44 and 56.016 um and the register files at 20.88 and 49.488 um. The
figures of the stages that finished are below.

==========================  =========  =========  =====================
Stage                       Setup WNS  Setup TNS  Notes
==========================  =========  =========  =====================
Detailed placement          +47.2 ps   0          slow corner, ideal
                                                  clock
Repair after the tree       +24.8 ps   0          258 ps mean latency,
                                                  35.7 ps skew at SS
Global routing              -13.2 ps   -239 ps    no overflow, 220,564
                                                  um of wire
==========================  =========  =========  =====================

The first pass of detailed routing completed with 11,079 violations and no
DRT-0255 error, so every SRAM pin was reached. The later passes were still
running when this record was written, so the engine has no routed database,
GDS or sign-off run yet, and its setup miss at global routing has not been
repaired.
