===========================
Engine Placement, E1 and E2
===========================

.. sectnum::

Run E1
======

The first global placement of ``det_engine`` left ``scan_en`` free in the
flow's constraints, so the placer timed it as a functional input at 850 MHz
with 400 ps of input delay. Its 3,403 scan-enable pins were reached through a
chain of sixteen BUFx24 repeaters, and every register behind it failed
setup. The report of the stage reads as follows.

.. code-block:: text

   tns max -174300.58
   wns max -439.79
   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_llr.largest_stage8[3][2]$_DFF_P_
        35   42.9   41.3   62.7  485.3 v load_slew188/Y (BUFx24_ASAP7_75t_R)
        ...
        35   40.2   39.3   87.1 1522.0 v load_slew143/Y (BUFx24_ASAP7_75t_R)
                               1526.1   data arrival time
                               -439.8   slack (VIOLATED)

The scan enable only changes between the functional and the shift modes, so
the functional constraints now hold it at 0 by case analysis, and the shift
constraints hold it at 1 and time the chains at 100 MHz. The shift mode must
then get its own hold repair after the clock tree.

Run E2
======

With the scan enable held, the engine was placed on a 98.9 x 96.1 um core
(54.0% utilization outside the macros at the floorplan). The worst path runs
from the backward ACS load select through an 8-bit modulo compare into the
warm-up ACS register.

.. code-block:: text

   Startpoint: backward_load[4]$_DFF_P_
   Endpoint: u_warm_acs.metric[1]$_DFFE_PP_
        80   65.0   73.4   54.7  139.4 v place914/Y (BUFx10_ASAP7_75t_L)
         2    2.0   21.3   37.5  347.7 v _45472_/Y (MAJx2_ASAP7_75t_L)
        ...
                              1023.9   data arrival time
                                80.5   slack (MET)

The figures before and after the change are given below.

==========================  ===========  ===========
Figure                      E1           E2
==========================  ===========  ===========
Worst setup slack (ps)      -439.8       +87.6
Total negative slack (ps)   -174,301     0
Utilization (%)             60           54.1
Cells (taps apart)          34,266       33,472
==========================  ===========  ===========

Every ACS unit sits at +88 to +92 ps, so no RTL stage is out of line. Hold,
the fast corner, the clock tree and routing were not looked at in these runs.
