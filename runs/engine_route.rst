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
DRT-0255 error, so every SRAM pin was reached. The run was repeated in this
form (commit 02b9d9f) and stopped by hand in its third pass (11,079, 1,827,
1,237 violations), once the RTL had changed under it (run E5).

The whole setup miss at global routing lay on paths from the ``scan_en``
port to SE pins, with the 400 ps input budget of the port. The scan enable
is constant in both sign-off modes (0 in ``func``, 1 in ``shift``), so no
sign-off mode times that path. The flow now leaves the setup of ``scan_en``
out and repairs only its hold and slew.

Run E5
======

Run E5 is the first engine to reach a routed database, a GDS and a whole
``signoff`` run. Its RTL has the channel-only LLR sums of review finding R10
and its flow the ``scan_en`` change above (commits d5d0472 to f727bcf). The
stage figures below come from the stage reports. Slack is in picoseconds,
from the tree on the worst of the slow and fast corners, and at the final
stage on parasitics extracted by the flow.

.. code-block:: text

   stage              setup WNS  setup TNS  hold WNS   cells  util%  run s
   1_synth                                              34846
   4_placed               +84.1        0.0       n/a   34489   56.8     68
   5_1_cts               -177.1   -40876.0       n/a   35282   58.6    111
   5_2_cts_repair         +65.6        0.0      +9.0   36217   59.4    150
   6_1_global_route       +30.3        0.0     +10.0   36237   59.4    173
   6_2_detail_route                                                    4399
   6_final                +49.4        0.0      +5.6

Global routing ended with no overflow and 227,579 um of wire. Detailed
routing took seven passes to a clean database, with 10,892, 1,801, 1,177,
45, 2, 2 and 0 violations, in 73 minutes on six threads, and left 172,323
um of wire. The tree's mean latency at the registers is 226 ps at SS and
134 ps at FF.

The finish stage first stopped on the scan trace. A flop's output net
carried a functional repair buffer ahead of the chain's own, and the trace
followed the first buffer that it met. Both levels now share a breadth-first
trace, which found 981, 982, 981 and 982 flops on the four chains, 3,926 in
all.

The first ``signoff`` run on this database failed one check besides IR
drop. The structure check found two drivers on each ``scan_out``: the
RTL's tie buffer still drove a net of the port's name. The finish stage now
removes those four buffers and their tie cells on the routed database and
fills their sites, and the engine's views were written again.

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 85 s
           fail drivers: 4 nets with drivers that can fight not listed under
           [[allow]] what = "drivers": scan_out[0], scan_out[1], scan_out[2],
           scan_out[3]
   FAIL  ir           0 of 2 items passed, 1366 s
           fail drop/VDD: 1.1456 % (at most 0.5), 8.02 mV at
           u_banks.g_bank[2].u_bank.u_macro (8.395, 52.56)
           fail drop/VSS: 1.1199 % (at most 0.5), 7.84 mV at
           u_banks.g_bank[1].u_bank.u_macro (8.395, 45.6)

Run E7
======

Run E7 took the engine from synthesis with the fixes of commit 21d4745:
the RTL's simulation checks start at the first logic reset, synthesis maps
register arrays to one flop per word before its memory pass, and the grid
has M6 straps every 2.16 um and M5 straps every 0.72 um over the macros.
The flow ran on eight threads. The figures are below, in the same form as
for run E5.

.. code-block:: text

   stage              setup WNS  hold WNS   cells  util%  run s
   1_synth                                  35024
   4_placed               +70.9       n/a   34649   57.0
   5_2_cts_repair         +48.5              36496
   6_1_global_route       +20.7              36540
   6_2_detail_route                                        3066
   6_final                +50.7      +7.9

Detailed routing took seven passes (11,641, 1,602, 1,226, 36, 3, 3 and 0
violations) and 51 minutes, and left 173,124 um of wire. The sign-off run
passed every check that had failed in run E5. The rows of the pending list
for them were reported as settled and were removed. The run was then
repeated with ``--record``, which wrote the engine's row of
``runs/signoff.csv`` and ended as below.

.. code-block:: text

   SIGNOFF PASS det_engine: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record

=================================  ==============  ==============
Figure                             E5              E7
=================================  ==============  ==============
Setup slack, func, SS (ps)         +49.4           +50.7
Hold slack, func, FF (ps)          +5.6            +7.9
Static IR drop, VDD                1.15%           0.28%
Static IR drop, VSS                1.12%           0.20%
Gate-level runs passed             0 of 24         24 of 24
RTL match                          191 differ      pass
Mutants, all and control           100%, 80%       100%, 85%
Power (mW)                         56.2            56.3
=================================  ==============  ==============

.. code-block:: text

   FAIL  ir           2 of 3 items passed, 932 s
           fail pending/*: nothing fails under the pending row det_engine:ir:*: remove the row
   drop/VDD 0.28029 % (at most 0.5), 1.96 mV at u_banks.g_bank[1].u_bank.u_macro (8.395, 45.984)

The drc check of this run ran the deck on 36 of the engine's 110 windows.
The top's run T5 then found 3,633 markers of rule M4.W.3 inside the
engines at the sample banks, where this run's grid joins the banks' M4
rails to M5 straps 0.216 um wide (``runs/top_route.rst``, run T5). The
engine's pass does not cover those windows, and the miss stands in
``signoff/pending`` under the top.
