====================
Top Placement, T1
====================

.. sectnum::

Run T1
======

``det_top`` was placed at 1.176 ns on a 159.3 x 443.9 um die, with the four
engines as macros whose views were written from the placed engine (run E2).
The channels between the engine rows are 10.30, 10.25 and 10.25 um, and the
channel beside the keep-out is 11.23 um. The worst functional path runs from
the reset synchronizer in the west strip across the die to the gate of
``llr_data`` at the east edge.

.. code-block:: text

   Startpoint: u_reset_sync.second_stage$_DFF_PN0_
   Endpoint: llr_data[71] (output port clocked by clk)
        2    8.8   30.4   43.0  153.1 ^ wire409/Y (BUFx6f_ASAP7_75t_R)
        1   14.3   41.5   43.3  196.4 ^ wire408/Y (BUFx6f_ASAP7_75t_R)
        3   12.5   39.5   65.7  262.1 ^ wire407/Y (BUFx6f_ASAP7_75t_R)
        ...
                     -590.0  551.0   output external delay
                             546.3   data arrival time
                               4.7   slack (MET)

The path met timing with 4.7 ps to spare and ideal clocks, which leaves
nothing for the clock tree. The port gate of ``llr_valid`` and ``llr_data``
now has a reset synchronizer of its own beside the east edge (commit
1c78c62), so the path stays local to the LLR pins. The top has not been
placed again since that change.

The figures of the run are given below.

==========================  ==============
Figure                      T1
==========================  ==============
Worst setup slack (ps)      +4.7
Total negative slack (ps)   0
Worst hold slack (ps)       -8.2, not repaired
Cells (taps apart)          9,824
SLVT share (%)              7.3
==========================  ==============

Hold, the fast corner, IR drop, DRC and the crossings were not checked in
this run.
