=====================================
Repeatability, R1 to R10, R11 and R12
=====================================

.. sectnum::

Runs
====

Runs R1 to R10 built the stages of ``det_top`` again from commit
``d42d9e1`` and compared each database with run G1's. They ran in a clone
of their own under another folder path, with a build folder that held
G1's kit copy, G1's whole engine build (views and stamps included) and G1's
synthesized top netlist. The content stamps of the kit, of every engine
stage and of the top's synthesis were computed again in that folder and
came out equal to G1's, so make ran the top's stages alone. Every stage ran
as its own make target with the flow's pinned 8 threads.

G1 ran on all 15 processors of the same machine with address-space
randomization on. The runs changed the conditions as listed below, where
"Random" gives address-space randomization. A run with randomization off
was started under ``setarch x86_64 -R``, and 8 processors means
``taskset -c 0-7``, so that ``nproc`` and the hardware concurrency read 8.

=====  ==============  ====================  ==========  ===========  ======  ==============================
Run    Stage           Input                 Processors  Home folder  Random  Other
=====  ==============  ====================  ==========  ===========  ======  ==============================
R1     floorplan,      G1's netlist          8           empty        on
       pdn, place
R2     place           R1's power grid       8           empty        on
R3     place           R1's power grid       8           empty        off
R4     place           R1's power grid       8           empty        off
R5     place           R1's power grid       15          ``/root``    off
R6     place           R1's power grid       8           empty        off     one variable of 3,000
                                                                              characters added
R7     cts             G1's placed database  8           empty        on
R8     global route    G1's tree database    8           empty        on
R9     place           R1's power grid       8           empty        off     ``GLIBC_TUNABLES`` masks FMA,
                                                                              AVX2 and AVX-512F
R10    detailed route  G1's global route     8           empty        on
=====  ==============  ====================  ==========  ===========  ======  ==============================

Each database was compared with ``cmp`` and, where it differed, by a dump
of every instance (master, location, orientation, status), every net's
connections, routed length and special wires, and every port's shapes.

First stage that differs
========================

The floorplan and power-grid databases and the bump file of R1 are byte
for byte G1's. In the place stage the checkpoints after global placement
(``4_1_global_place``) and after repair (``4_2_repair``) are equal too, and
only ``4_placed`` differs. The dump finds the same 18,326 instances with
the same masters and locations, the same connections on all 11,022 nets
and the same ports. Four cells stand in another orientation, as the table
below gives for G1, R1 and R2.

================================  ===================  ====  ====  ====
Instance                          Cell                 G1    R1    R2
================================  ===================  ====  ====  ====
``g_levels[1].copy[12]$_DFF_P_``  SDFHx1_ASAP7_75t_L   R0    MY    R0
``g_levels[1].copy[15]$_DFF_P_``  SDFHx1_ASAP7_75t_L   MX    R180  R180
``wire471``                       BUFx12f_ASAP7_75t_R  MY    R0    MY
``wire472``                       BUFx12f_ASAP7_75t_R  R0    MY    R0
================================  ===================  ====  ====  ====

Orientation is set in that stage by its last step, ``optimize_mirroring``,
after legalization. Its log lines read as follows in G1 and R1.

.. code-block:: text

   G1  [INFO DPL-0020] Mirrored 4176 instances
       [INFO DPL-0021] HPWL before          132564.9 u
       [INFO DPL-0022] HPWL after           131498.0 u
   R1  [INFO DPL-0020] Mirrored 4178 instances
       [INFO DPL-0021] HPWL before          132564.9 u
       [INFO DPL-0022] HPWL after           131498.6 u

The place stage is therefore the first stage of the top whose database
differs between two clean runs, and its difference lies wholly in the
mirroring step.

Cause
=====

``optimize_mirroring`` visits the nets in order of falling bounding-box
half-perimeter and mirrors each cell on a box edge whose nets do not grow
by it. The nets are kept in a hash table keyed by the address of their
database objects, and the sort by half-perimeter is not stable. Nets of
equal half-perimeter are therefore visited in an order that follows where
their objects lie in memory. Where two candidates share a net, the one
visited first takes the gain and the other is then left as it is. For
example ``wire471`` drives the D pin of ``g_levels[1].copy[12]$_DFF_P_``
on net ``net471``, and the two cells end in opposite choices in G1 and R1.
The upstream OpenROAD change "dpl: make optimize_mirroring deterministic"
describes the same mechanism and breaks the tie by net id. The installed
OpenROAD (26Q2) behaves as before that change.

The heap layout that sets the order depends on the process and its
environment, not on the design. The place stage gave three results, as the
table below shows.

======  ==================  ========  ===============
Result  Runs                Mirrored  HPWL after (um)
======  ==================  ========  ===============
A       G1                  4,176     131,498.0
B       R2, R5, R6          4,177     131,498.3
C       R1, R3, R4, R9      4,178     131,498.6
======  ==================  ========  ===============

R3 and R4, with randomization off, repeat R1 byte for byte. R2, under R1's
conditions with randomization on, gives another result, so the stage does
not repeat from one run to the next on one machine either. R6 differs from
R3 only by one long environment variable and gives result B, so the size
of the environment alone moves the objects far enough to change the order.
The agreement of G1 with the earlier run F1 (result A in both) is
therefore not guaranteed by the flow.

The top's clock-tree stage ends with the same step. R7 ran it on G1's own
placed database, with a stamp equal to G1's. The trees, the 131 delay
buffers of branch balancing, the design repair and the setup and hold
repair all came out equal, and the database differs from G1's in one cell
only, as below.

.. code-block:: text

   G1  [INFO DPL-0020] Mirrored 8870 instances    clkdelay_791089  BUFx2_ASAP7_75t_R  MX
   R7  [INFO DPL-0020] Mirrored 8871 instances    clkdelay_791089  BUFx2_ASAP7_75t_R  R180

A mirrored cell keeps its site but moves its pins within it. Global and
detailed routing, and the hold repair of the global-route stage, then start
from other pin positions. The rebuild of release 1.0 from commit
``63e0bd1`` on another machine of the same kind read setup +35.3 ps against
G1's +20.3 ps and 158,066 um of wire against 157,932 um, with the same
6,211 hold buffers. Those figures fit a start of that kind, but that
machine's databases were not available, so its first difference was not
located.

Other candidates
================

The candidates below were checked, and none of them changed a database.

=====================================  ==========  ==========================================
Candidate                              Runs        Finding
=====================================  ==========  ==========================================
Thread count read from the hardware    R1 to R6    ``4_1_global_place`` and ``4_2_repair``
                                                   equal G1's at 8 and at 15 processors
libm variants chosen by CPU features   R9          with FMA, AVX2 and AVX-512F masked,
                                                   global placement and repair equal G1's
Global routing and its repair          R8          ``6_1_global_route.odb`` and the guide
                                                   file equal G1's
Detailed routing                       R10         ``6_2_detail_route.odb`` equals G1's
Time limits                            read        the stage scripts read the clock for log
                                                   lines and report run times only
File order                             read        the stage scripts use no ``glob``, and
                                                   make sorts its file lists
=====================================  ==========  ==========================================

This machine reports ``fma``, ``avx2`` and ``avx512f`` in ``/proc/cpuinfo``,
and glibc 2.41 picks its FMA variants of ``exp``, ``log``, ``pow`` and the
trigonometric functions from those flags. R9 masked them through
``GLIBC_TUNABLES``, so libm took its baseline variants, and the global
placement and repair checkpoints did not change.

R10 ran the fill and detailed routing on G1's global-route database and
guide file. Its stamp and its database equal G1's, and every violation
count and wire length in its log matches G1's, ending as below. The stage
wrote its checkpoint after 4,325 s against G1's 2,705 s, because the
machine carried other work.

.. code-block:: text

   R10 [INFO DRT-0199]   Number of violations = 0.
       Total wire length = 157931 um.

Fix
===

The mirroring step is the only step found here whose result depends on the
process. ``flow/det_top/place.tcl`` and ``flow/det_top/cts.tcl`` called it
once each, and the engine's ``detail_place.tcl`` and
``repair_post_cts.tcl`` did as well. In G1 it shortened the top's
half-perimeter by 0.8% after placement and by 1.5% after the tree. Turning
randomization off is not enough, since R6 shows that the environment changes
the result as well, and the installed OpenROAD lacks the upstream
tie-break. The step is therefore dropped from all four scripts from commit
f56dfad on, and run G2 (``runs/release.rst``) is the first clean run
without it.

Runs of the release 1.1 flow
============================

Runs R11 and R12 built stages of commit 576614c again on the machine of
run G6, in copies of G6's folder, with the flow's pinned 8 threads, while
other runs shared the processors. R11 removed the top's build and ran
``make det_top-route`` on G6's engine; R12 removed every build but the kit
and ran ``make det_engine-route``. Each database was compared with G6's by
its MD5 sum, as listed below.

==========================  =================  =================
Stage                       Top (R11)          Engine (R12)
==========================  =================  =================
Synthesis                   equal              equal
Floorplan and power grid    equal              equal
Global placement            equal              equal
Repair and detail place     equal              equal
Clock tree and its repair   equal              equal
Global route and guides     equal              equal
Detailed route              equal              equal
==========================  =================  =================

X14 ran the engine's ECO round of commit b11b62d on G6's routed engine with
6 threads and wrote G6's ECO database byte for byte (``runs/release.rst``).
No stage of either level differed, so no first differing stage was found
in the new flow. The ECO, final and sign-off stages were not repeated
whole, and R11 and R12 ran on one machine only.

Not checked
===========

The engine was not built again, although its flow calls the same step
twice. Its rebuild on the other machine matched G1, which shows that it can
repeat but not that it must. R7, R8 and R10 ran once each, so a tie in
those stages that G1's layout happens not to expose is not excluded. The
resizer has a tie of the same kind in its buffer list (upstream change
"rsz: tie-break buffer size sort for deterministic output"), which R7, R8
and R10 did not expose. The ECO, final and sign-off stages were not run,
and no stage ran on a machine with another processor model.
