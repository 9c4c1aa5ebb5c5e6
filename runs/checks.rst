==========================
Own Checks on Bad Inputs
==========================

.. sectnum::

Outcome
=======

Every rule and script of the project's own checks has now passed on a good
input and printed a FAIL line for a fault planted in a copy of it, with two
exceptions given below. The second round, recorded in sections 2 to 5, covers
what the first round (section 6) left out: the ``withdrawn``,
``utilization``, ``pin_sides``, ``chains``, ``slvt`` and ``engine_rows``
rules of the floorplan check, the keep-out script on a routed database, flat
timing in the shift mode and the four-state simulation on the other cases.

Two rules were changed before the second round (commit ``c5cf42e``). The
utilization rule now judges the engine at the floorplan checkpoint, at 53 to
55%, where the placed band of 50 to 72% had accepted a 57% outline. The
chains rule now checks each chain's clock and its order against the scan
plan, and the top's pin plan follows chain 19 to the south edge. The
four-state script runs every segment of any case and no longer floods its
log (commit ``3c3d953``).

The good inputs of the second round are the checkpoints of the rebuild on the
103.68 um engine outline (commit ``3865a0e``). The engine's floorplan,
global-placement and placed checkpoints and the top's floorplan and placed
checkpoints were copied with their scan plans (``reports/scan_plan.stil``)
into a scratch checkout, the kit was made there by ``flow/kit_setup.sh``, and
every bad checkpoint was written beside them by
``tests/cases/planted/plant.tcl``. Each run used one thread.

The verdicts of the second round are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 20 14 32 16

   * - Check
     - Good input
     - Verdict
     - Bad input
     - Verdict
   * - ``utilization``
     - engine floorplan, 54.0%
     - PASS
     - core narrowed to 98.928 um (``core_narrowed``)
     - FAIL, 56.8%
   * - ``pin_sides``
     - engine placed
     - PASS
     - ``lane_valid`` on the south edge (``pin_off_side``)
     - FAIL
   * - ``chains``
     - engine placed, top placed
     - PASS
     - chain 1 broken at stage 490 (``chain_broken``)
     - FAIL
   * -
     -
     -
     - stages 490 and 491 of chain 1 swapped (``chain_swapped``)
     - FAIL
   * -
     -
     -
     - an ``hclk`` flop moved into chain 18 (``hclk_flop_on_clk_chain``)
     - FAIL
   * - ``slvt``
     - engine placed, 3.0%
     - PASS
     - 30% of the cells SLVT (``slvt_share``)
     - FAIL
   * - ``engine_rows``
     - top placed
     - PASS
     - ``u_engine2`` 4.32 um north (``engine_raised``)
     - FAIL
   * - ``withdrawn``
     - repository at ``0011b45``
     - PASS
     - engine floorplan script naming the withdrawn shape
     - FAIL
   * - ``keepout.tcl``
     - top routed, before the ECO stage
     - PASS
     - M5 segment of ``llr_valid`` in the keep-out (``keepout_wire``)
     - FAIL ``keepout_wires``
   * - ``flat_timing.tcl``, shift
     - both placed levels
     - FAIL on hold by 1 ps
     - clk scan input delay doubled (``shift_scan_in_delay.diff``)
     - FAIL on setup
   * - ``xcheck.sh``
     - RTL, all eight cases
     - XCHECK PASS
     - output FIFO occupancy without reset, case ``apply``
     - FAIL

The two exceptions are these. The ``withdrawn`` rule fails on the repository
from commit ``2450589`` on, because the integration datasheet names the
withdrawn shape (section 2.6). Flat timing in the shift mode fails its good placed
input on hold by 1 ps, as placed databases do before hold repair, so only its
setup side was seen to pass and then fail (section 4).

Floorplan check
===============

Utilization at the floorplan
----------------------------

The engine's outline is sized at the floorplan stage, where the cells are the
synthesized netlist with its scan flops swapped in and nothing buffered. The
rule therefore reads the floorplan checkpoint, named by ``FLOW_FLOORPLAN``,
in a database of its own beside the database under test. It sums every cell
that is not a macro, a tap, an end cap or fill, so the tie cells count and
the taps do not, exactly as the floorplan stage does before it places the
taps. The sum is divided by the checkpoint's core area less the macros. The
rule refuses a floorplan checkpoint whose die differs from that of the
database under test, and it still fails on any unplaced instance in the
database under test.

The floorplan stage of the rebuild printed the line below, and the rule
found the same figure.

.. code-block:: text

   [INFO FLW-0021] outline: core 103.68 x 96.12 um = 9965.7 um2, standard-cell utilization 54.0%

.. code-block:: text

   PASS utilization: 54.0% at the floorplan, 4938.8 um2 of cells in 9146.4 um2 outside the macros (plan 53 to 55%), 0 unplaced

The figures of both rules are compared below. The earlier rule measured the
placed database with the taps counted. Its figure for the 98.928 um core is
that of run E7 as recorded, and the others were run here.

==========================  ========================  ======================
Input                       Rule before ``c5cf42e``   Rule of ``c5cf42e``
==========================  ========================  ======================
Engine, 103.68 um core      54.1% placed, PASS        54.0% floorplan, PASS
Engine, 98.928 um core      57.0% placed, PASS (E7)   56.8% floorplan, FAIL
Top                         6.4% placed, PASS         4.9% floorplan, PASS
==========================  ========================  ======================

For the bad input, ``plant.tcl`` (``core_narrowed``) cut 88 sites off the
east end of every row of a copy of the engine's floorplan checkpoint and set
its core to 98.928 um, the width before commit ``3865a0e``, in the same die.
The placed checkpoint was the good one.

.. code-block:: text

   plant: core 98.928 x 96.120 um
   FAIL utilization: 56.8% at the floorplan, 4938.8 um2 of cells in 8689.7 um2 outside the macros (plan 53 to 55%), 0 unplaced

The floorplan checkpoint that the flow wrote at the old width before the
rebuild gave the same 56.8% in its own FLW-0021 line. Paired with the new
placed checkpoint it was refused.

.. code-block:: text

   FAIL utilization: could not be checked: .../engine_floorplan_98928.odb has another die than build/det_engine/4_placed.odb

The top is not sized by utilization. Its outline follows from the four
engines, the strips, the channels and the keep-out, so its band of 3 to 25%
only catches a gross error. The top's floorplan report gives 5.7% because it
counts the 7,793 taps. The make files do not pass ``FLOW_FLOORPLAN``
yet, so ``det_engine-check``, ``det_engine-ci`` and ``det_top-check`` fail
this rule with ``FLOW_FLOORPLAN is not set`` until they do.

The engine's commands were those of ``make det_engine-check`` with the
floorplan checkpoint added, as below, and the global-placement checkpoint of
``make det_engine-ci`` gave the same verdicts. The top used ``TOP_ENV`` in
the same way.

.. code-block:: text

   env FLOW_DESIGN=det_engine FLOW_THREADS=8 FLOW_CORNERS=slow FLOW_NETLIST=build/det_engine/1_synth.v \
       KIT_DIR=build/kit/asap7 FLOW_MACROS="fakeram7_64x28 fakeregfile_64x64" \
       FLOW_SDC=constraints/det_engine.func.sdc FLOW_REPORTS=build/det_engine/reports \
       ENGINE_CORE_WIDTH=103.68 ENGINE_CORE_HEIGHT=96.12 ENGINE_CORE_MARGIN=1.08 ENGINE_UTILIZATION=54 \
       FLOW_MAX_LAYER=M6 ENGINE_PIN_LAYER_H=M4 ENGINE_PIN_LAYER_V=M5 ENGINE_PLACE_DENSITY=0.70 \
       FLOW_INPUT=build/det_engine/4_placed.odb FLOW_FLOORPLAN=build/det_engine/2_floorplan.odb \
       openroad -no_init -no_splash -exit -threads 1 scripts/check_floorplan.tcl

Every bad engine run below used this command with ``FLOW_INPUT`` set to the
bad copy (``build/bad/engine_<fault>.odb``), and every bad top run the top's
command with ``build/bad/top_<fault>.odb``. Each printed every other rule as
the good input did. The good engine passed every rule on the scratch
checkout at commit ``0011b45``. From commit ``2450589`` on, the withdrawn
rule fails on the repository itself (section 2.6), so every later run, good
or bad, printed that FAIL line too.

Pin sides
---------

``pin_off_side`` placed ``lane_valid`` on the south edge at x = 49.98 um
with ``place_pin``.

.. code-block:: text

   FAIL pin_sides: 199 signal ports, 1 off their side {lane_valid (not on the left edge)}, 0 unplanned

At the top, the pin plan still put chain 17 on the south edge after commit
``730a16f`` moved it to the west edge and gave the south edge to chain 19.
The rule before ``c5cf42e`` failed the good placed top for that reason.

.. code-block:: text

   FAIL pin_sides: 331 signal ports, 4 off their side {scan_in[17] (not on the bottom edge)} {scan_in[19] (not on the left edge)} {scan_out[17] (not on the bottom edge)} {scan_out[19] (not on the left edge)}, 0 unplanned

With chain 19 on the south edge in the plan the top passed.

Scan chains
-----------

The rule traces every planned chain from ``scan_in[k]`` through each scan
flop's SI and QN to ``scan_out[k]``, through buffers. It then checks that
every flop of the chain is reached from the chain's own clock port through
buffers, inverters and clock gates, and that the traced cells match the
chain of the same port in the STIL scan plan, cell by cell. The good runs
printed the lines below.

.. code-block:: text

   PASS chains: 4 chains (0 clk 981, 1 clk 982, 2 clk 981, 3 clk 982), 3926 of 3926 scan flops on chains, checked against the scan plan, 0 faults
   PASS chains: 4 chains (16 clk 708, 17 clk 708, 18 clk 708, 19 hclk 136), 2260 of 2260 scan flops on chains, checked against the scan plan, 0 faults

``chain_broken`` moved the SI pin of stage 490 of engine chain 1
(``u_backward_bmu.nearest_stage3[3][1]``) to ``_00435_``, the output of
stage 488.

.. code-block:: text

   FAIL chains: 4 chains (0 clk 981, 1 clk 490, 2 clk 981, 3 clk 982), 3434 of 3926 scan flops on chains, checked against the scan plan, 3 faults {_00435_ feeds two scan inputs} {scan_in[1] does not end at scan_out[1]} {chain 1 leaves the scan plan at stage 490}

``chain_swapped`` exchanged stages 490 and 491 of the same chain by moving
three SI pins, so the chain stayed whole with its length. The rule before
``c5cf42e`` passed it, as the scan shift check did in the first round
(weakness 2).

.. code-block:: text

   before: PASS chains: 4 chains of 981, 982, 981, 982 flops, 3926 of 3926 scan flops on chains
   after:  FAIL chains: 4 chains (0 clk 981, 1 clk 982, 2 clk 981, 3 clk 982), 3926 of 3926 scan flops on chains, checked against the scan plan, 1 faults {chain 1 leaves the scan plan at stage 490}

At the top, ``hclk_flop_on_clk_chain`` took the first flop of chain 19
(``u_config.u_slave.taps[13]``, on ``hclk``) out of that chain and put it
into chain 18 after stage 100. The rule before ``c5cf42e`` never used the
chain's clock and passed it with the new lengths (708, 708, 709, 135).

.. code-block:: text

   FAIL chains: 4 chains (16 clk 708, 17 clk 708, 18 clk 709, 19 hclk 135), 2260 of 2260 scan flops on chains, checked against the scan plan, 3 faults {1 flops of chain 18 not on clk, first u_config.u_slave.taps\[13\]$_SDFFE_PN0P_} {chain 18 leaves the scan plan at stage 101} {chain 19 leaves the scan plan at stage 0}

Since the tree stages stitch the chains again, the rule reads the
placement-order plan, ``reports/scan_plan_placed.stil`` (commit b68a80c).
Run X16 rebuilt G7's placement stages of both levels at that commit: the
placed databases were equal (md5) to G7's, the rule passed at both levels,
and ``chain_swapped``, planted on X16's placed engine with the new plan,
failed it as below.

.. code-block:: text

   PASS chains: 4 chains (0 clk 981, 1 clk 982, 2 clk 981, 3 clk 982), 3926 of 3926 scan flops on chains, checked against the scan plan, 0 faults
   PASS chains: 4 chains (16 clk 708, 17 clk 708, 18 clk 708, 19 hclk 136), 2260 of 2260 scan flops on chains, checked against the scan plan, 0 faults
   FAIL chains: 4 chains (0 clk 981, 1 clk 982, 2 clk 981, 3 clk 982), 3926 of 3926 scan flops on chains, checked against the scan plan, 1 faults {chain 1 leaves the scan plan at stage 490}

SLVT share
----------

The rule now counts only cells with a signal pin, so taps and the fill of a
routed database no longer dilute the share. ``slvt_share`` swapped LVT and
RVT cells for their SLVT twins with ``swapMaster`` until 30% of the logic
cells were SLVT (9,362 cells swapped).

.. code-block:: text

   PASS slvt: 1030 of 34640 cells SLVT, 3.0% (at most 28%)
   FAIL slvt: 10392 of 34640 cells SLVT, 30.0% (at most 28%)

Engine rows
-----------

The rule checks that the four engines stand in one column from the south in
the planned order, with channels between them and beside the keep-out wider
than zero and at most 12 um. It now also checks that the keep-out starts
beside the upper half of ``u_engine2``, so that the east channel is the one
that the two upper engines face. The good top printed the line below.

.. code-block:: text

   PASS engine_rows: channels 10.30, 10.25, 10.25, east 10.80 um (at most 12.0), keep-out from y = 295.92 um beside u_engine2 (232.22 to 330.50 um), 0 faults

``engine_raised`` moved ``u_engine2`` from y = 232.224 um to 236.544 um
(placement status kept LOCKED).

.. code-block:: text

   FAIL engine_rows: channels 10.30, 14.57, 5.93, east 10.80 um (at most 12.0), keep-out from y = 295.92 um beside u_engine2 (236.54 to 334.82 um), 1 faults {channel below u_engine2 is 14.57 um}

The keep-out rule passed the same top (32.94 x 147.96 um at the north-east
corner, 0 faults), which is a fifth of the 164.70 um width and a third of the
443.88 um height.

Withdrawn shape
---------------

The rule greps every repository file except the kit set-up script, and the
netlists, DEF, scripts and views in ``build/``, for the shape that the kit
set-up script withdraws. It passed on the scratch checkout at commit
``0011b45``. For the bad input the shape was written into the engine's
floorplan script there, in place of ``fakeregfile_64x64`` on its
``stack_macros`` line, by the two commands in Rinkite-DET Planted Faults,
section Source faults.

.. code-block:: text

   PASS withdrawn: 147 repository files and build/ searched, 0 name the withdrawn shape
   FAIL withdrawn: 147 repository files and build/ searched, 1 name the withdrawn shape flow/det_engine/floorplan.tcl

From commit ``2450589`` on, the rule fails on the repository itself, because
the Memories and kit section of the integration datasheet names the shape.

.. code-block:: text

   FAIL withdrawn: 150 repository files and build/ searched, 1 name the withdrawn shape doc/integration.rst

Keep-out on a routed database
=============================

The top's final database was not written, because the ECO stage ended on a
segmentation fault after its extraction (``Signal 11 received`` in its log).
The script was therefore run on the routed checkpoint before it,
``6_2_detail_route.odb``, in final mode, which fails when no signal net is
routed. Both rules passed.

.. code-block:: text

   env KEEPOUT_DB=build/det_top/6_2_detail_route.odb KEEPOUT_SOURCE=final \
       openroad -no_init -no_splash -exit -threads 1 scripts/keepout.tcl

.. code-block:: text

   PASS keepout_pins: 0 of 331 signal ports inside the keep-out (x from 131.76 um, y from 295.92 um)
   PASS keepout_wires: 14368 routed signal nets, 245156 shapes, 0 inside the keep-out

``keepout_wire`` appended one M5 segment to the routed wire of
``llr_valid`` with ``odb::dbWireEncoder`` (``append``), at x = 140.00 um from
y = 285.92 um to 315.92 um, so it enters the keep-out from below. The net
keeps the rest of its route.

.. code-block:: text

   PASS keepout_pins: 0 of 331 signal ports inside the keep-out (x from 131.76 um, y from 295.92 um)
   FAIL keepout_wires: 14368 routed signal nets, 245157 shapes, 1 inside the keep-out {llr_valid on M5}

The final database itself was not checked (section 8).

Flat timing in the shift mode
=============================

The sign-off netlists of the top (``build/signoff/det_top/layout/final.v``)
did not exist, so both levels were timed from their placed checkpoints as
``make CHECKS_SOURCE=placed checks-flat`` times them, with ideal clocks and
parasitics estimated from placement. The estimate step of each level and the
shift-mode runs at both corners were run by hand into
``build/checks/flat/placed/``.

The script at commit ``37bc820`` stopped on the good input before its
verdict, in the engine-boundary report added by commit ``0c4f207``, at both
corners. The functional mode at the slow corner did reach its verdict.

.. code-block:: text

   FAIL flat_timing: shift slow: boundary: no clk arrival at 16 of 158 registers on the top side, u_engine0 engine to top, first u_output_stage.occupancy[0]$_SDFF_PN0_/CLK

The registers without an arrival are those behind the architectural clock
gates. With ``scan_en`` held at 1 by case analysis, OpenSTA does not carry
``clk`` through the ``ICGx*`` cells, so every flop behind a gate is
unclocked in the shift mode and its paths are unconstrained. A query on the
flat design showed it directly. The scan-input path to
``u_output_stage.entries[8][15]`` was unconstrained, and it became a ``clk``
path at -108 ps with the bad SDC below once the case analysis on ``scan_en``
was removed. Of the 19 ``clk`` scan inputs, only those of chains 16 and 17
reach a constrained first flop. The paths from ``scan_in[0]``,
``scan_in[5]`` and ``scan_in[18]`` were queried and found unconstrained.

The shift-mode runs were therefore made with the script as it stood before
commit ``0c4f207`` (last changed in ``c2b1fb3``), which has no boundary
report. The good input failed on hold by 1 ps at the slow corner and by 9 ps
at the fast corner, since hold is not repaired before the clock tree. The worst hold path at the slow corner is
``scan_in[16]`` into ``g_levels[0].copy[10]`` at -0.67 ps.

.. code-block:: text

   FAIL flat shift slow  setup WNS    4.314 ns  TNS     0.000 ns  hold WNS   -0.001 ns  TNS    -0.001 ns  (estimated from placement, ideal clocks)
   FAIL flat shift fast  setup WNS    4.532 ns  TNS     0.000 ns  hold WNS   -0.009 ns  TNS    -0.752 ns  (estimated from placement, ideal clocks)

For the bad input, ``shift_scan_in_delay.diff`` was applied to a copy of
``constraints/det_top.shift.sdc``, so the ``clk`` scan inputs got a whole
shift period of input delay instead of half. ``sta`` was started in a scratch
folder that held the copy in ``constraints/`` and links to ``scripts/`` and
``build/``, since the script reads the SDC by that path.

.. code-block:: text

   set_input_delay  {*}$clk_outside -max 10000 $clk_scan_in

.. code-block:: text

   FAIL flat shift slow  setup WNS   -0.114 ns  TNS    -0.187 ns  hold WNS   -0.001 ns  TNS    -0.001 ns  (estimated from placement, ideal clocks)

The setup side went from +4.314 ns to -0.114 ns. The two failing endpoints
are the first flops of chains 17 (``u_config.u_sectors.gray[14]``, -113.9
ps) and 16 (``g_levels[0].copy[10]``, -73.2 ps). The paths from the other
17 scan inputs are unconstrained, as described above. The
command was the one below, with the good and bad runs differing only in the
folder that they were started from and in ``FLAT_REPORT``.

.. code-block:: text

   env FLAT_STEP=time KIT_DIR=build/kit/asap7 FLAT_MODE=shift FLAT_CORNER=slow FLAT_SOURCE=placed \
       FLAT_REPORT=build/checks/flat/bad_scan_in_delay/shift_slow.rpt \
       FLAT_ENGINE_NETLIST=build/checks/flat/placed/det_engine.v FLAT_TOP_NETLIST=build/checks/flat/placed/det_top.v \
       FLAT_ENGINE_SPEF=build/checks/flat/placed/det_engine.spef FLAT_TOP_SPEF=build/checks/flat/placed/det_top.spef \
       timeout 1800 sta -no_init -no_splash -exit -threads 1 build/flat_timing_c2b1fb3.tcl

Four-state simulation
=====================

The bench took only the first segment of a case and at most 4,096 beats, so
the workload case (8,192 beats) stopped at once and the multi-segment cases
ran their first configuration only.

.. code-block:: text

   WARNING: scripts/xcheck.sv:298: $readmemh(tests/cases/workload/input.hex): Too many words in the file for the requested range [0:4095].
   FAIL xcheck: cannot read the first segment of tests/cases/workload

The bench now holds 16,384 beats, checks that the segments add up to the
beat count of ``count.hex``, and applies each segment's taps and quarter
length once every LLR beat of the segment before has left. With the script
of commit ``3c3d953`` every case passed on the RTL of commit ``5959ccc``, as
below. Each run is ``scripts/xcheck.sh
build/checks/xcheck/<case> tests/cases/<case>``.

==========  ========  =========  =======  ============
Case        Segments  Sectors    Beats    Value checks
==========  ========  =========  =======  ============
quarters    2         10         896      169,674
workload    1         16         8,192    932,434
stalls      1         8          2,048    262,396
gaps        1         10         1,280    178,645
extremes    6         12         1,536    370,984
apply       2         6          1,344    218,535
resets      2         14         1,792    267,381
boundary    1         4          1,536    206,557
==========  ========  =========  =======  ============

The quarters case took 17 seconds and the workload case 151 seconds, each
with its compilation.

For the bad input, ``occupancy_reset.diff`` removed the reset of the output
FIFO's occupancy counter in a scratch copy of the RTL, the fault of the first
round, and the ``apply`` case was run. The script now prints the first ten
RTL assertion failures after reset and a count, so the output was 36 lines,
where the first round's run printed 50,976 assertion lines.

.. code-block:: text

   xcheck: rst_n released at 9212 ps
   FAIL xcheck: dut.u_config.detector_empty is x at 9.408 ns
   FAIL xcheck: dut.u_output_stage.occupancy is xxxx at 9.408 ns
   ...
   FAIL xcheck: assertion rtl/det_input_stage.sv:243: failed at 388668 ps
   ...
   FAIL xcheck: 0 of 768 LLR beats after 60000 ns in segment 0
   xcheck: 256 beats in, 0 LLR beats out, 5624503 value checks after reset
   FAIL xcheck: 1171969 unknown values, 0 wrong LLR beats, 0 of 1344 LLR beats
   FAIL xcheck: 50784 RTL assertion failures after reset, the first 10 above (log build/xcheck_apply/xcheck.log)

The run ended with status 1 after 38 seconds.

First round on E5 and T3
========================

The first round was run from the root of a scratch checkout at commit
``b53b2ae`` on the placed databases of runs E5 (``det_engine``) and T3
(``det_top``) and on the RTL. Its build folder held links to those databases,
the engine's synthesized netlist and the kit copy of run T3. Each bad
database was written by a short OpenROAD session (``read_db``, an odb edit,
``write_db``) to ``build/bad/``. Each run used one thread, or two for the
Verilator build of the scan bench. Its verdicts are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 22 16 30 16

   * - Script
     - Good input
     - Verdict
     - Bad input
     - Verdict
   * - ``scan_shift.sh``
     - E5 placed
     - SCAN PASS, 4 chains
     - SI of one flop on the QN net two stages back
     - FAIL, chain trace
   * -
     -
     -
     - SE of the same flop on the ``lane_valid`` net
     - FAIL, chain 1 in simulation
   * -
     -
     -
     - CLK of the same flop left open
     - FAIL, Tcl error (weakness 1)
   * -
     -
     -
     - two neighbouring flops swapped in the stitch
     - SCAN PASS (weakness 2)
   * -
     - T3 placed, with the engine run above
     - SCAN PASS, 18 chains
     - not run
     -
   * - ``xcheck.sh``
     - RTL, case ``quarters``
     - XCHECK PASS
     - FIFO occupancy of the output stage without reset
     - FAIL (weakness 3)
   * - ``flat_timing.tcl``
     - E5 and T3 placed, four runs
     - PASS at slow, FAIL on hold at fast
     - ``clk`` period 1100 ps instead of 1176 ps
     - FAIL, setup -65 ps
   * - ``keepout.tcl``
     - T3 placed
     - PASS, pins and wires
     - ``llr_valid`` pin moved into the keep-out
     - FAIL ``keepout_pins``
   * -
     -
     -
     - one M5 segment of ``llr_valid`` across the keep-out
     - FAIL ``keepout_wires``
   * - ``check_floorplan.tcl``
     - E5 and T3 placed
     - every rule passed
     - one forward-metric register file in MY
     - FAIL ``macros``
   * -
     -
     -
     - one output-stage flop moved into the keep-out
     - FAIL ``keepout``
   * -
     -
     -
     - ``FLOW_MAX_LAYER=M8`` at the top
     - FAIL ``layers``

Scan shift
----------

Good input
~~~~~~~~~~

The engine was run as ``make CHECKS_SOURCE=placed checks-scan-engine`` runs
it, and the top after it with the engine's output folder as its block
folder.

.. code-block:: text

   KIT_DIR=build/kit/asap7 SCAN_THREADS=2 scripts/scan_shift.sh \
       build/det_engine/4_placed.odb build/checks/scan/placed/det_engine
   KIT_DIR=build/kit/asap7 SCAN_THREADS=2 scripts/scan_shift.sh \
       build/det_top/4_placed.odb build/checks/scan/placed/det_top \
       build/checks/scan/placed/det_engine

.. code-block:: text

   PASS chain  0 scan_in[0] to scan_out[0] on clk   length  981  out after  981 cycles, inverted (expected inverted)
   PASS chain  1 scan_in[1] to scan_out[1] on clk   length  982  out after  982 cycles,     true (expected     true)
   PASS chain  2 scan_in[2] to scan_out[2] on clk   length  981  out after  981 cycles, inverted (expected inverted)
   PASS chain  3 scan_in[3] to scan_out[3] on clk   length  982  out after  982 cycles,     true (expected     true)
   SCAN PASS det_engine: 4 chains

At the top all 18 chains passed, chains 0 to 15 through the engines, chain
16 with 2,128 flops on ``clk`` and chain 17 with 136 flops on ``hclk``.

.. code-block:: text

   PASS chain 16 scan_in[16] to scan_out[16] on clk   length 2128  out after 2128 cycles,     true (expected     true)
   PASS chain 17 scan_in[17] to scan_out[17] on hclk  length  136  out after  136 cycles,     true (expected     true)
   SCAN PASS det_top: 18 chains

The engine run took 3.5 minutes and the top run 5.3 minutes, almost all of
it in the Verilator build.

Bad inputs
~~~~~~~~~~

Every fault was placed on stage 490 of engine chain 1, counted from 0 at
``scan_in[1]``, which is the flop ``u_backward_bmu.total_stage3[0][84]``. Its SI pin is on net ``_03618_``
(the QN of stage 489) and its SE pin on ``scan_en``. In the first database
its SI pin was moved to ``_03410_``, the QN of stage 488, as a stitching
error would leave it.

.. code-block:: text

   set inst [$block findInst {u_backward_bmu.total_stage3\[0\]\[84\]$_DFF_P_}]
   set si [$inst findITerm SI]
   $si disconnect
   $si connect [$block findNet _03410_]

The chain trace of ``scan_shift.tcl`` stopped before any simulation.

.. code-block:: text

   FAIL scan_shift: scan_in[1]: net _03410_ reaches 2 scan stages
   FAIL scan_shift: scan_in[1] reaches no scan output
   FAIL scan_shift: 2944 of 3926 scan flops of det_engine lie on chains
   FAIL scan_shift: netlist step ended with status 1 (log build/checks/scan/si_moved/det_engine/netlist.log)

In the second database the SI pin was left alone and the SE pin of the same
flop was moved to the net of the ``lane_valid`` port, which the bench holds
at 0. The chain traces as before, so only the simulation can see the fault.

.. code-block:: text

   FAIL chain  1 scan_in[1] to scan_out[1] on clk   length  982  no shifted copy of the input seen
   FAIL scan_shift: 1 of 4 chains of det_engine

.. code-block:: text

   KIT_DIR=build/kit/asap7 SCAN_THREADS=2 scripts/scan_shift.sh \
       build/bad/engine_si_moved.odb build/checks/scan/si_moved/det_engine
   KIT_DIR=build/kit/asap7 SCAN_THREADS=2 scripts/scan_shift.sh \
       build/bad/engine_se_moved.odb build/checks/scan/se_moved/det_engine

The third database has the CLK pin of the flop disconnected, and the fourth
has stages 490 and 491 swapped in the stitch (the SI pins of stages 490, 491
and 492 moved to ``_03376_``, ``_03618_`` and ``_03352_``). Their outcome is
given under `Weaknesses`_.

Four-state simulation
---------------------

The good run is the one that ``make checks-xcheck`` makes, on the RTL that
``designs/det_top.json`` lists.

.. code-block:: text

   scripts/xcheck.sh build/checks/xcheck tests/cases/quarters

.. code-block:: text

   xcheck: rst_n released at 9212 ps
   xcheck: hresetn released at 11720 ps
   xcheck: 384 beats in, 384 LLR beats out, 80938 value checks after reset
   XCHECK PASS: no control output or state unknown from the end of reset through 6 sectors
   note: 48 RTL assertion failures while rst_n was low, first rtl/det_regfile_64x64.sv:31:

The script takes its RTL from ``designs/det_top.json`` in its working
folder. For the bad run a scratch folder held a copy of that file, a copy
of ``rtl/`` and links to ``scripts/``, ``macros/`` and ``tests/``, and the
copy of the output stage lost the reset of its FIFO occupancy counter. That
counter feeds ``room_next`` and so ``llr_room`` into every engine.

.. code-block:: diff

   --- rtl/det_output_stage.sv
   +++ rtl/det_output_stage.sv
   @@ -72,11 +72,7 @@
      assign occupied  = occupancy != '0;

      always_ff @(posedge gated_clk) begin
   -    if (!rst_n) begin
   -      occupancy <= '0;
   -    end else begin
   -      occupancy <= occupancy + SLOT_WIDTH'(take) - SLOT_WIDTH'(departing);
   -    end
   +    occupancy <= occupancy + SLOT_WIDTH'(take) - SLOT_WIDTH'(departing);
      end

The counter was unknown at the first falling edge of ``clk`` after the
reset, no LLR left the detector, and the run ended at the bench's watchdog.
The first and last lines of the output are given below, with one of its
50,976 assertion lines.

.. code-block:: text

   xcheck: rst_n released at 9212 ps
   FAIL xcheck: dut.u_config.detector_empty is x at 9.408 ns
   FAIL xcheck: dut.u_output_stage.occupancy is xxxx at 9.408 ns
   FAIL xcheck: dut.u_output_stage.space is x at 9.408 ns
   FAIL xcheck: dut.u_output_stage.room_next is x at 9.408 ns
   FAIL xcheck: dut.u_output_stage.occupied is x at 9.408 ns
   ...
   FAIL xcheck: assertion rtl/det_input_stage.sv:233: failed at 162876 ps
   ...
   xcheck: 64 beats in, 0 LLR beats out, 5624503 value checks after reset
   FAIL xcheck: 0 of 384 LLR beats after 60000 ns
   FAIL xcheck: 1173664 unknown values, 0 wrong LLR beats

The same command was run in the scratch folder, and it ended with status 1
after 37 seconds.

Flat timing
-----------

The netlists and placement SPEFs of both levels were written by the
estimate step, and the four timing runs followed, as ``make
CHECKS_SOURCE=placed checks-flat`` makes them.

.. code-block:: text

   env FLAT_STEP=estimate KIT_DIR=build/kit/asap7 FLAT_DB=build/det_engine/4_placed.odb \
       FLAT_NETLIST=build/checks/flat/placed/det_engine.v FLAT_SPEF=build/checks/flat/placed/det_engine.spef \
       openroad -no_init -no_splash -exit -threads 1 scripts/flat_timing.tcl
   env FLAT_STEP=estimate KIT_DIR=build/kit/asap7 FLAT_DB=build/det_top/4_placed.odb \
       FLAT_NETLIST=build/checks/flat/placed/det_top.v FLAT_SPEF=build/checks/flat/placed/det_top.spef \
       openroad -no_init -no_splash -exit -threads 1 scripts/flat_timing.tcl
   env FLAT_STEP=time KIT_DIR=build/kit/asap7 FLAT_MODE=func FLAT_CORNER=slow FLAT_SOURCE=placed \
       FLAT_REPORT=build/checks/flat/placed/func_slow.rpt \
       FLAT_ENGINE_NETLIST=build/checks/flat/placed/det_engine.v FLAT_TOP_NETLIST=build/checks/flat/placed/det_top.v \
       FLAT_ENGINE_SPEF=build/checks/flat/placed/det_engine.spef FLAT_TOP_SPEF=build/checks/flat/placed/det_top.spef \
       timeout 1800 sta -no_init -no_splash -exit -threads 1 scripts/flat_timing.tcl

The other three runs differ only in ``FLAT_MODE``, ``FLAT_CORNER`` and
``FLAT_REPORT``.

.. code-block:: text

   PASS flat func  slow  setup WNS    0.011 ns  TNS     0.000 ns  hold WNS    0.010 ns  TNS     0.000 ns  (estimated from placement, ideal clocks)
   FAIL flat func  fast  setup WNS    0.222 ns  TNS     0.000 ns  hold WNS   -0.009 ns  TNS    -1.083 ns  (estimated from placement, ideal clocks)
   PASS flat shift slow  setup WNS    4.305 ns  TNS     0.000 ns  hold WNS    0.010 ns  TNS     0.000 ns  (estimated from placement, ideal clocks)
   FAIL flat shift fast  setup WNS    4.585 ns  TNS     0.000 ns  hold WNS   -0.009 ns  TNS    -0.613 ns  (estimated from placement, ideal clocks)

The fast corner fails hold at the write data of the first sample bank in
each engine (``wd_in[24]``, -9.35 ps against the macro's 58 ps hold time).
Hold is repaired only after the clock tree, so this is expected of placed
databases, and ``make CHECKS_SOURCE=placed checks-flat`` cannot pass
before then. It also shows the hold side of the check failing on a real
input.

For the bad run the clock line of a copy of ``constraints/det_top.func.sdc``
was changed from 1176 ps to 1100 ps, and ``sta`` was started in a scratch
folder that held the copy in ``constraints/`` and links to ``scripts/`` and
``build/``, since the script reads the SDC by that relative path.

.. code-block:: text

   create_clock -name clk  -period 1100 [get_ports clk]

.. code-block:: text

   FAIL flat func  slow  setup WNS   -0.065 ns  TNS    -3.827 ns  hold WNS    0.010 ns  TNS     0.000 ns  (estimated from placement, ideal clocks)

The worst endpoint is ``u_input_stage.beat_window[7]``, fed from
``smp_valid`` at -65.5 ps, which follows from its 470 ps input delay and
the 76 ps cut. The command was the functional slow-corner command above,
with ``FLAT_REPORT=build/checks/flat/short_period/func_slow.rpt``.

Keep-out
--------

The good run is the one that ``make CHECKS_SOURCE=placed checks-keepout``
makes.

.. code-block:: text

   env KEEPOUT_DB=build/det_top/4_placed.odb KEEPOUT_SOURCE=placed \
       openroad -no_init -no_splash -exit -threads 1 scripts/keepout.tcl

.. code-block:: text

   PASS keepout_pins: 0 of 327 signal ports inside the keep-out (x from 127.44 um, y from 295.92 um)
   PASS keepout_wires: 0 routed signal nets, 0 shapes, 0 inside the keep-out  (placed database, nothing routed yet)

In the first bad database ``llr_valid`` was moved up the east edge from
y = 225.46 um into the keep-out with the pin placer, which placed it
there although an obstruction covers the keep-out.

.. code-block:: text

   place_pin -pin_name llr_valid -layer M4 -location {159.258 400.008} \
       -pin_size {0.084 0.024} -force_to_die_boundary

.. code-block:: text

   FAIL keepout_pins: 1 of 327 signal ports inside the keep-out (x from 127.44 um, y from 295.92 um) llr_valid
   PASS keepout_wires: 0 routed signal nets, 0 shapes, 0 inside the keep-out  (placed database, nothing routed yet)

A placed database holds no signal wire, so the wire rule had not yet seen a
shape. In the second bad database the net of ``llr_valid`` got one M5
segment at x = 140 um from y = 230 um to y = 320 um, written with
``odb::dbWireEncoder``.

.. code-block:: text

   PASS keepout_pins: 0 of 327 signal ports inside the keep-out (x from 127.44 um, y from 295.92 um)
   FAIL keepout_wires: 1 routed signal nets, 1 shapes, 1 inside the keep-out {llr_valid on M5}

Both bad runs used the good command with ``KEEPOUT_DB`` set to
``build/bad/top_pin_in_keepout.odb`` or ``build/bad/top_wire_in_keepout.odb``.

Floorplan
---------

The check reads the design, the kit, the macro list and the highest routing
layer from the flow's settings, so each level was run with the settings of
its make file (``ENGINE_ENV`` or ``TOP_ENV``) as ``make det_engine-check``
and ``make det_top-check`` run it.

.. code-block:: text

   env FLOW_DESIGN=det_engine FLOW_THREADS=6 FLOW_CORNERS=slow FLOW_NETLIST=build/det_engine/1_synth.v \
       KIT_DIR=build/kit/asap7 FLOW_MACROS="fakeram7_64x28 fakeregfile_64x64" \
       FLOW_SDC=constraints/det_engine.func.sdc FLOW_REPORTS=build/det_engine/reports \
       ENGINE_CORE_WIDTH=98.928 ENGINE_CORE_HEIGHT=96.12 ENGINE_CORE_MARGIN=1.08 ENGINE_UTILIZATION=54 \
       FLOW_MAX_LAYER=M6 ENGINE_PIN_LAYER_H=M4 ENGINE_PIN_LAYER_V=M5 ENGINE_PLACE_DENSITY=0.70 \
       FLOW_INPUT=build/det_engine/4_placed.odb \
       openroad -no_init -no_splash -exit -threads 1 scripts/check_floorplan.tcl
   env FLOW_DESIGN=det_top FLOW_THREADS=4 FLOW_CORNERS=slow FLOW_NETLIST=build/det_top/1_synth.v \
       KIT_DIR=build/kit/asap7 FLOW_MACROS="fakeram7_64x21" FLOW_SDC=constraints/det_top.func.sdc \
       FLOW_REPORTS=build/det_top/reports ENGINE_VIEWS=build/det_engine/views TOP_BUMPS=build/det_top/bumps.txt \
       TOP_PLACE_DENSITY=0.60 TOP_SETUP_MARGIN=10 FLOW_MAX_LAYER=M7 \
       FLOW_INPUT=build/det_top/4_placed.odb \
       openroad -no_init -no_splash -exit -threads 1 scripts/check_floorplan.tcl

Every rule passed at both levels. The lines of the rules that the bad
inputs touch are given below.

.. code-block:: text

   PASS macros: 6 macros, 0 faults
   check_floorplan: every rule passed for det_engine
   PASS layers: flow up to M7, 117 supply pins, 24911 grid shapes up to M9, 0 above their limit or misplaced
   PASS keepout: 31.86 x 147.96 um at the north-east corner, 0 faults
   check_floorplan: every rule passed for det_top

In the first bad database the register file of window 0 in the engine
(``u_store.g_bank[0].u_regfile.u_macro``, R0 and FIRM) was set to MY in the
same bounding box, so it still stands against the east edge of the core.

.. code-block:: text

   FAIL macros: 6 macros, 1 faults {u_store.g_bank\[0\].u_regfile.u_macro is MY, planned R0}
   check_floorplan: 1 rules failed for det_engine

In the second the top's flop ``u_output_stage.count[0]`` was moved from
(118.53, 199.26) um to (140.40, 399.60) um, inside the keep-out.

.. code-block:: text

   FAIL keepout: 31.86 x 147.96 um at the north-east corner, 1 faults {cell u_output_stage.count\[0\]$_SDFF_PN0_}
   check_floorplan: 1 rules failed for det_top

The third run used the top's good database with ``FLOW_MAX_LAYER=M8`` in
place of ``M7``, as if the top's routing layer setting had been raised.

.. code-block:: text

   FAIL layers: flow up to M8, 117 supply pins, 24911 grid shapes up to M9, 1 above their limit or misplaced {the flow routes up to M8}
   check_floorplan: 1 rules failed for det_top

The bad runs used the good commands with ``FLOW_INPUT`` set to
``build/bad/engine_macro_flipped.odb`` or ``build/bad/top_cell_in_keepout.odb``,
or with ``FLOW_MAX_LAYER=M8``. Each printed every other rule as PASS.

Weaknesses
==========

The three weaknesses of the first round and two found in the second stand as
below.

1. ``scripts/scan_shift.tcl`` raised a Tcl error on a scan flop with an open
   clock pin. Commit ``b10c113`` makes it a listed fault. This was not run
   again here.
2. A consistent change of chain order passed the scan shift check. Commit
   ``b10c113`` checks every traced chain against the STIL scan plan. This was
   not run again here, but the chains rule of the floorplan check now fails
   such a swap (section 2.3).
3. ``scripts/xcheck.sh`` printed one line for every RTL assertion that
   failed after reset. It now prints ten and a count (section 5).
4. With ``scan_en`` held at 1 by case analysis, as both shift-mode SDCs hold
   it, OpenSTA carries no clock through the ``ICGx*`` cells. Every flop
   behind an architectural clock gate is unclocked in the shift mode, and
   the paths into it are unconstrained. In the flat design that leaves 17 of
   the 19 ``clk`` scan inputs unchecked (section 4). Whether the sign-off
   command's own shift-mode timing leaves the same flops unclocked was not
   checked.
5. Because of point 4, the boundary report of ``scripts/flat_timing.tcl``
   (commit ``0c4f207``) stopped every shift-mode run on the placed
   checkpoints with a FAIL line before the verdict.

Points 1, 2 and 3 are settled. Points 4 and 5 are settled in the own flat
timing by commit ``1ffe97d``, which holds ``scan_en`` at 1 on the scan
flops' SE pins instead of the port in the shift mode: on run F1's sign-off
netlists every boundary register is clocked and both shift runs pass. The
shift-mode SDCs themselves are unchanged, and the sign-off command's own
shift timing was not examined.

Whole-die M4 rule
=================

``signoff/rules/m4_parity.drc`` runs through the sign-off command's ``own``
decks at both levels. On a stream of the engine's power grid with the
macro via landings as pdngen cut them it reported 4 items (both edges of the
0.096 um and the 0.048 um landing); on the grid with the landings fitted it
reported none, as it did on run F1's engine and top.

Hand-off abstracts
==================

``write_abstract_lef -bloat_occupied_layers`` bloats each occupied layer to
the extent of its shapes, which stopped the engine's blockages 1 um short of
its north edge. ``flow/handoff_views.tcl`` now blocks every occupied layer
over the whole outline, and the read-back (``flow/handoff_lef.tcl``) holds
every layer of both abstracts to the whole outline besides the top's
keep-out on M1 to M7. The abstracts written from run F1's final databases
passed. The engine abstract of F1's first hand-off, and a top abstract with
the keep-out opened on M1 to M7 and the implants, each failed beside the new
abstract of the other level:

.. code-block:: text

   handoff: the obstructions of det_engine on LVTN leave part of the outline open
   handoff: the obstructions of det_top on M1 leave part of the keep-out {131760 295920 164700 443880} open

Hold buffer count
=================

``scripts/hold_buffers.tcl`` counts the buffers that hold repair inserted
(``hold<N>``) and sorts each by the endpoint it serves. On run G1's final
databases it printed ``HOLD_BUFFERS det_engine 2844`` and ``HOLD_BUFFERS
det_top 6211``. On a copy of the engine's database in which
``tests/cases/planted/hold_faults.tcl`` (fault ``hold_unloaded``) took the
output of ``hold1597`` off its net, it failed with exit status 1:

.. code-block:: text

   FAIL hold_buffers: hold1597 (BUFx2_ASAP7_75t_R) has class unknown, its output reaches no pin

It also failed on a database without a block (fault ``no_block``) and on a
missing path. ``make checks-hold`` runs it on both final databases.

Held copy assertion
===================

The assertion in ``det_ahb_slave`` that the held copy is never written at an
``hclk`` edge at which the request is high or rises was first added to the
RTL of commit ``a8ffd5b``, where the held copy and the request changed at the
same edge. There
``signoff run signoff/det_top.toml --only design,bench`` failed all 12
testbench runs at the first load after power-up, as below.

.. code-block:: text

   [35000] %Error: det_ahb_slave.sv:215: Assertion failed in det_tb.dut.u_config.u_slave: 'assert' failed.
   FAIL  bench        0 of 12 items passed, 23 s

With the held copy written one edge before the request (commit
``30ddf64``) the same command passed all 12 runs, and coverage passed.

Shift models at hand-off
========================

The model read of ``flow/handoff_sta.tcl`` requires, in the shift mode, a
setup and a hold check on every scan input and a clock-to-output path to
every scan output at both corners. On run G8's views (``make handoff`` at
commit ``ec54457``) it passed at both levels, as below.

.. code-block:: text

   OpenSTA  det_engine shift timing model: 199 ports linked in a wrapper, ... setup and hold on all 4 scan inputs and clock-to-output on all 4 scan outputs at both corners
   OpenSTA  det_top shift timing model: 331 ports linked in a wrapper, ... setup and hold on all 20 scan inputs and clock-to-output on all 20 scan outputs at both corners

For the bad input, a scratch clone of commit ``ec54457`` with
``tests/cases/planted/shift_port_case.diff`` applied, whose build folder was
a link to G8's, wrote the engine's shift SDC and its SS and FF models into a
hand-off folder of its own (``make HANDOFF=...`` on those three files), and
the model read, run with the recipe's command, exited with status 1:

.. code-block:: text

   Error: handoff_sta.tcl, 226 handoff: the shift model of det_engine lacks 32 of its 32 scan port checks, first {{scan_in[3] max slow} {scan_in[3] max fast} {scan_in[3] min slow} {scan_in[3] min fast} {scan_in[2] max slow} {scan_in[2] max fast}}

Before that, on one ``ICGx2_ASAP7_75t_R`` driving one
``SDFHx1_ASAP7_75t_R``, models written at SS and FF with ``scan_en`` held
on the port failed the same read with all 8 checks missing, and models
written with the SE pin held passed.

Not run
=======

The following were not run in the second round.

* ``keepout.tcl`` and flat timing on the final databases. The top's final
  database and sign-off netlists were not written (section 3).
* The make targets ``det_engine-check``, ``det_engine-ci`` and
  ``det_top-check``, which would write into the flow's build folder. Their
  commands were run by hand on copies.
* The utilization, pin side and SLVT rules on bad top databases, and the
  chain rule on a broken top chain. The engine's bad inputs cover those code
  paths, and the top adds only its own plan.
* ``scripts/scan_shift.sh`` on the new databases.
* Flat timing in the functional mode on a bad input. The functional mode at
  the slow corner was run once on the good placed input with the script of
  commit ``37bc820``, where it failed on setup by 96 ps with ideal clocks.
