======================
Sizing of the Trellis
======================

.. sectnum::

Run S1
======

The engine was synthesized by ``flow/synth.tcl`` onto the ASAP7 LVT and SLVT
libraries at the slow corner, with scan-ready flops and the four clock gates
that the RTL instantiates. The cell report of the run reads as follows.

.. code-block:: text

   design           det_engine
   cells            33861
   flops            3403
   clock_gates      4
   buffers_ties     1281
   slvt_pct         6.8
   area_um2         5202.5

An earlier synthesis, made while the BMU and the engine assembly were still
being edited, gave 30,659 cells. The top level synthesized with the engines
as black boxes gave 9,914 cells, against its estimate of 10,000.

Choice of STATES
================

The plan allows 8 states (four-tap target) or 4 states (three-tap target),
whichever comes nearer 26,000 cells per engine. The measured unit counts
below come from synthesis of each unit on its own.

=======================  ======  =======================================
Unit                     Count   Cells each
=======================  ======  =======================================
BMU                      3       7,566
ACS                      3       about 2,000
LLR unit                 1       3,846
Metric store logic       1       about 170
=======================  ======  =======================================

The three BMUs hold two thirds of the engine, and every term of a BMU scales
with the number of levels (16 at 8 states, 8 at 4 states) or of branches (32
and 16). At 4 states the engine is estimated at about 16,000 cells, 10,000
below the estimate, while 8 states gives 33,861, about 7,900 above it. The
engine therefore keeps ``STATES = 8``. A synthesis at 4 states was not run,
because the BMU and the LLR unit are written for 8 states (their four-way
selections and the hard-symbol logic), so the 4-state figure is an estimate.

The engine lies within the sign-off limit of 52,000 cells.
