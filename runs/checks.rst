==========================
Own Checks on Bad Inputs
==========================

.. sectnum::

Outcome
=======

Each of the project's five check scripts passed on its good input and
printed a FAIL line for a fault planted in a copy of that input. The good
inputs are the placed databases of runs E5 (``det_engine``) and T3
(``det_top``) and the RTL. The one FAIL on a good input is flat timing at
the fast corner, where hold is not repaired before the clock tree. Three
weaknesses were found on the way (section `Weaknesses`_). A scan flop with
an open clock pin stops the scan netlist step with a Tcl error, a reordered
scan chain passes, and one missing reset floods the four-state log with
assertion lines.

The scripts were run from the root of a scratch checkout at commit
``b53b2ae``. Its ``build/`` held links to the two placed databases, the
engine's synthesized netlist and the kit copy of run T3, and every output
folder was under it. Each bad database was written by a short OpenROAD
session (``read_db``, an odb edit, ``write_db``) to ``build/bad/``, and the
original databases were not changed. Each run used one thread, or two for
the Verilator build of the scan bench.

The verdicts are listed below.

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
==========

Good input
----------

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
----------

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
=====================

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
===========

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
========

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
=========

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

None of the scripts passed a fault that it is meant to find, but the three
points below stand.

1. ``scripts/scan_shift.tcl`` raises an error in ``clock_port`` (line 158)
   when a scan flop's clock pin reaches no input port through buffers,
   inverters and clock gates, and its callers (lines 203 and 222) do not
   catch it. With the CLK pin of stage 490 left open
   (``build/bad/engine_clock_open.odb``) the netlist step ended with a Tcl
   error, and the wrapper printed only its own FAIL line. The verdict is
   right, but the cause stands only in ``netlist.log``.

   .. code-block:: text

      FAIL scan_shift: netlist step ended with status 1 (log build/checks/scan/clock_open/det_engine/netlist.log)

   .. code-block:: text

      Error: scan_shift.tcl, 247 no clock port behind u_backward_bmu.total_stage3\[0\]\[84\]$_DFF_P_/CLK

2. The chain table that ``scan_shift.sv`` checks against is traced from the
   database under test, so a consistent change of order is not seen. With
   stages 490 and 491 swapped (``build/bad/engine_swapped.odb``) all four
   chains passed with the same lengths and ``SCAN PASS det_engine: 4
   chains``. The flow writes no record of the planned order (no scan DEF),
   so there is nothing to compare with. This matters once test patterns are
   generated from a description of the chains.

3. ``scripts/xcheck.sh`` prints one FAIL line for every RTL assertion that
   fails after reset (line 83), while the bench stops reporting unknown
   values after 20. The one missing reset above gave 50,976 assertion lines
   out of 51,008, which ``make checks-xcheck`` copies into its log.

Not run
=======

The following were not run.

* Every script on routed databases (``CHECKS_SOURCE=final``), since no
  engine is routed. ``keepout.tcl`` in final mode and the wire rule on a
  real route were therefore not seen.
* A bad input for the top's scan run. The engine runs cover the chain trace
  and the bench, and the top adds only the block chain table.
* ``flat_timing.tcl`` on a bad input in the shift mode, and ``xcheck.sh``
  with any case other than ``quarters``.
* The ``withdrawn``, ``utilization``, ``pin_sides``, ``chains``, ``slvt`` and
  ``engine_rows`` rules of ``check_floorplan.tcl`` on a bad input.
