=================================================
Held Copy and Shift-Mode Views Runs G8 and X18
=================================================

.. sectnum::

Changes
=======

Two faults were mended in one layout: an asynchronous ``hresetn`` assertion
at the edge that wrote the held copy could tear it, and the shift-mode
constraints held ``scan_en`` on the port, which left every flop behind a
clock gate unclocked in the shift mode. The changes are listed below.

==============================  ==============================================  =======
Change                          Where                                           Commit
==============================  ==============================================  =======
Held copy written one edge      ``rtl/det_ahb_slave.sv`` (``take``,             30ddf64
before the request, which       ``taken``), assertion on the held copy's
rises only if ``hresetn`` was   write
high at both edges
Shift mode holds ``scan_en``    ``constraints/det_*.shift.sdc``,                30ddf64
on the SDFH SE pins             ``scripts/flat_timing.tcl``
Shift models time every scan    ``flow/handoff_sta.tcl``                        eec6f10
port, or the read-back fails
Top ECO round times port hold   ``flow/eco_flat_reference.tcl``,                6e46c26
from the flat design's          ``flow/eco.tcl``, ``flow/det_top/eco.tcl``
reference pins too
==============================  ==============================================  =======

No earlier ECO script or metal change is left outside the flow: the ECO
rounds are a stage of the flow at both levels.

Run G8
======

Run G8 is ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone with an
empty build folder, 8 threads a run, on a machine of 15 cores. It took two
invocations on the same build folder.

* The first, of commit ``30ddf64``, ran from 03:26:11 to 05:09:58 UTC
  (104 minutes) and ended with exit status 2. Both levels signed off, and
  every own check passed but flat timing, which missed hold at the top's
  west sample ports (section `Flat port references`_).
* The second, after ``git pull`` of commit ``6e46c26`` into the clone, ran
  from 05:32:46 to 06:24:58 UTC (52 minutes) and ended with exit status 0.
  Make redid the stages whose inputs had changed: the engine's ECO round,
  whose database came out equal in content to the first one's, so that
  nothing after it was redone, and the top's ECO round, final stage,
  stream, both sign-off runs and every own check but the top's floorplan
  check.

The verdict lines and the own checks' lines of the second invocation are
below, with the top's floorplan chains rule from the first invocation,
since make did not redo the top's floorplan check on its unchanged placed
database.

.. code-block:: text

   SIGNOFF PASS det_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS det_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   PASS flat func  slow  setup WNS    0.009 ns  TNS     0.000 ns  hold WNS    0.006 ns  TNS     0.000 ns  (extracted)
   PASS flat func  fast  setup WNS    0.166 ns  TNS     0.000 ns  hold WNS    0.006 ns  TNS     0.000 ns  (extracted)
   PASS flat shift slow  setup WNS    2.994 ns  TNS     0.000 ns  hold WNS    0.006 ns  TNS     0.000 ns  (extracted)
   PASS flat shift fast  setup WNS    3.565 ns  TNS     0.000 ns  hold WNS    0.006 ns  TNS     0.000 ns  (extracted)
   PASS chains: 4 chains (0 clk 981, 1 clk 982, 2 clk 981, 3 clk 982), 3926 of 3926 scan flops on chains, checked against the scan plan, 0 faults
   PASS chains: 4 chains (16 clk 708, 17 clk 708, 18 clk 708, 19 hclk 137), 2261 of 2261 scan flops on chains, checked against the scan plan, 0 faults
   SCAN PASS det_engine: 4 chains in planned order
   SCAN PASS det_top: 20 chains in planned order
   XCHECK PASS: no control output or state unknown from the end of reset through 10 sectors in 2 segments
   PASS keepout_pins: 0 of 331 signal ports inside the keep-out (x from 131.76 um, y from 295.92 um)
   PASS keepout_wires: 12194 routed signal nets, 226475 shapes, 0 inside the keep-out
   HOLD_BUFFERS det_engine 1100
   HOLD_BUFFERS det_top 807
   LATENCY PASS netlist

Every other rule of the floorplan check passed at both levels, the top's
in the first invocation. Chain 19 is
one flop longer than in G7 (137), since ``taken`` is an ``hclk`` flop. The
engine's layout equals G7's: its databases come from the same inputs, its
ECO round gave the same figures, and its picture from G8's GDS is equal
byte for byte to the one made from G7's. The engine's sign-off in the
shift mode now reads hold +9.7 ps at FF and setup +8,122 ps at SS, the
same hold as the functional mode, since the flops behind clock gates are
timed in both. The times of the stages, from the logs' dates, are below.

==============================  ==============  ==============
Stage                           Engine          Top
==============================  ==============  ==============
Synthesis to global route       9 min           6 min
Detailed routing                25 min          14 min
ECO round                       13 min          10 min (first),
                                                14 min (second)
Final stage, stream and views   1 min           2 min
Sign-off                        10 min          14 min
Own checks                      10 min          the same
==============================  ==============  ==============

Flat port references
====================

In the first invocation flat timing missed hold by 4.1 ps at FF and 2.3 ps
at SS, in both modes, from ``smp_data`` into
``u_input_stage.skid_data``, where the top's sign-off passed with hold
+2.3 ps at FF. The failing path at FF is below (flat report of the first
invocation).

.. code-block:: text

   Startpoint: smp_data[36] (input port clocked by clk)
   Endpoint: u_input_stage.skid_data[36]$_DFFE_PP_
                             233.157  233.157   clock network delay (propagated)
                             0.000    233.157 v input external delay
                                      286.718   data arrival time
                             277.673  277.673   clock network delay (propagated)
                                      290.808   data required time
                                       -4.091   slack (VIOLATED)

The SDC times each port from the register clock pin nearest the mean clock
arrival. Sign-off reads the top with the engines' timing views, so it takes
the mean over the top's own registers, and the port reference of this path
arrived at 239.6 ps at FF. Flat timing reads both levels' netlists, so the
mean there also counts the engines' 15,704 registers, and its pin arrived
at 233.2 ps. The ECO round moved the minimum port delays by the sign-off
views' pins only, so hold at the ports was repaired against a reference
6.4 ps later than the flat one.

From commit ``6e46c26`` the top's ECO round also builds the flat design of
each corner in ``sta`` (``flow/eco_flat_reference.tcl``, about 75 s a
corner, side by side) from its own netlist and extraction and the engine's,
and takes the flat pins' offsets with the sign-off views' when it moves the
minimum port delays. The round's summary of the second invocation is below.

.. code-block:: text

   ports      clk from g_levels[0].copy[40]$_DFF_P_/CLK, other corners' pins slow -5.4, fast -3.4 ps
   ports      clk flat pins slow -13.9, fast -10.4 ps
   ports      192 minimum input and 35 minimum output delays moved
   before     slew 0 cap 0 setup -19.2 hold -25.8
   changed    89 cells (89 new, 0 of another master, 0 removed)
   router     violations after each pass: 156 3 3 0
   after      slew 0 cap 0 setup 5.0 hold 5.0

The round added 70 hold buffers where the first invocation's had added 16,
and flat hold then passed at +6 ps in both modes at both corners.

Run X18 was the same ECO stage run by hand on 6 threads into a folder of
its own, beside the engine's ECO round of the second invocation, to see
the change before make reached it. Its summary equalled the second
invocation's line for line, run time aside (996 s against 814 s).

Figures
=======

The figures of G8 against G1 and G7 are below. Slack is the sign-off's,
setup at SS and hold at FF; hold buffers are counted by ``make
checks-hold``. The top's setup of G8 is its ``smp_valid`` path into
``u_input_stage.lane_data[7]``, which left detailed routing at -19.2 ps in
the ECO round's timing; the round repaired it by swapping pins, and it is
below the +10 ps target of the hold recovery work.

=====================================  ====================  ====================  ====================
Figure                                 G1                    G7                    G8
=====================================  ====================  ====================  ====================
Hold buffers, engine                   2,844 (207.4 um2)     1,100 (80.2 um2)      1,100 (80.2 um2)
Hold buffers, top                      6,211                 626 (45.6 um2)        807 (58.9 um2)
Setup slack, engine and top (ps)       +17.7 and +20.3       +26.3 and +29.6       +26.3 and +8.2
Hold slack, engine and top (ps)        +14.7 and +22.5       +9.7 and +3.2         +9.7 and +9.6
Flat hold at FF and SS (ps)            +11 at FF             -4.2 (failed) and     +6 and +6
                                                             +14
Engine cell area (um2) and power       5,268, 56.5 mW        5,140.7, 56.19 mW     5,140.7, 56.19 mW
Top cell area (um2) and power          2,238, 264.2 mW       1,832.2, 262.65 mW    1,830.1, 262.70 mW
Top wire length (um) and IR drop       157,932, 2.05%        150,027, 2.04%        150,412, 2.04%
=====================================  ====================  ====================  ====================

Timing and power figures rest on typical-only SRAM views and are estimates.

Hand-off and release runs
=========================

``make handoff`` in the project folder, with its build folder a link to
G8's, first stopped at the top's functional SS model: the top's hand-off
SDC, written with both corners' engine models loaded, derates the engine
models' early arcs once per corner library, and the one-corner session of
each model found no ``det_engine_func_ff`` library (``STA-0353``), which the
flow refuses. Commit ``ec54457`` leaves the derates out of the SDC that the
models are written from, as it already left out drivers and loads, and the
second ``make handoff`` built every view and read each back; the manifest
lists 27 files and 11 reads. The read-back records of the shift mode are
below.

.. code-block:: text

   OpenSTA  det_engine shift netlist: 36515 instances, every loaded driver annotated at both corners (316 drive nothing), setup 8121.8 ps at SS, hold 9.7 ps at FF
   OpenSTA  det_engine shift timing model: 199 ports linked in a wrapper, worst setup slack 8664.4 ps at SS and 8973.9 ps at FF, setup and hold on all 4 scan inputs and clock-to-output on all 4 scan outputs at both corners
   OpenSTA  det_top shift netlist: 11869 instances (4 engines), every loaded driver annotated at both corners (162 drive nothing), setup 3065.8 ps at SS, hold 9.6 ps at FF
   OpenSTA  det_top shift timing model: 331 ports linked in a wrapper, worst setup slack 8230.0 ps at SS and 8567.5 ps at FF, setup and hold on all 20 scan inputs and clock-to-output on all 20 scan outputs at both corners

In the engine's shift model every scan input now has ``setup_rising`` and
``hold_rising`` arcs and every scan output a ``rising_edge`` arc, and
``scan_en`` has setup and hold arcs to the clock gates. The top's
functional netlist read gave setup +5.0 ps at SS where sign-off gave
+8.2 ps: the hand-off SDC was written with both corners loaded, so its port
reference pin is the one nearest the mean at both corners, not sign-off's
one-corner pin.

``signoff run --release`` on G8's databases in the project folder ended as
below, the lock and the record of G8's figures (``runs/signoff.csv``,
commit ``e2d50dc``) included.

.. code-block:: text

   SIGNOFF PASS det_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS det_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
