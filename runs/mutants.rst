=============================
Engine Mutant 98 Verdict Runs
=============================

.. sectnum::

Runs M1 to M3
=============

The mutants check of ``det_engine`` was run three times on the same sources
(commit ``5959ccc``, whose RTL, testbench and SRAM models are unchanged up to
``b10c113``), each with ``signoff run signoff/det_engine.toml --only mutants
-j 3`` into its own folder, while a place-and-route run used eight other
cores. The three runs drew the same mutants from the same mutated netlist and
took 491, 521 and 512 s. Each ended as below.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 491 s
           note: control: set aside by rule, without proof, and redrawn: 98. Each
           changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 96 (control): rtl/det_engine.sv:222: port_reset_n stuck at 0 ...
           note: survivor 104 (control): rtl/det_metric_store.sv:37: u_store.read_bank ...
           note: survivor 108 (control): rtl/det_engine.sv:229: '~port_reset_n' stuck at 0 ...

The verdicts of the control mutants that no run catches are listed below.

========  ======================================  ==========  ==========  ==========
Mutant    Change                                  M1          M2          M3
========  ======================================  ==========  ==========  ==========
96        reset term of the backward gate stuck   survived    survived    survived
98        reset term of the forward gate stuck    set aside   set aside   set aside
104       bank 1 store read on bank 0 reads       survived    survived    survived
106       sequencer reset stuck at 1              equivalent  equivalent  equivalent
108       reset term of the LLR unit gate stuck   survived    survived    survived
All       30 mutants                              100%        100%        100%
Control   20 mutants                              85%         85%         85%
========  ======================================  ==========  ==========  ==========

The only other difference between the runs is the run named as catching
mutants 19, 26 and 29 (``gaps`` in M1 and M2, ``extremes`` in M3). Both of
these runs fail on each of the three mutants when repeated alone, so the
verdict is the same and only the name of the failing run differs.

Mutant 98
=========

Mutant 98 holds ``port_reset_n`` at 1 in the enable of ``u_forward_gate``
(``rtl/det_engine.sv`` line 215), so a detector reset no longer opens the
forward clock gate. No flop behind that gate has a reset, the first forward
pass after a reset loads zero metrics, and the forward words enter the
metric store only with ``forward_valid[4]``. The mutant therefore changes the
store's write data only while the store is not written, and no port of the
detector shows it.

Testbench
=========

The twelve runs were repeated outside the tool with the benches that M1 and M3
built, with mutant 98 on (``+signoff_mutant=98``) and with no mutant on, from
zeros, from ones and from twelve random start states
(``+verilator+rand+reset+2`` with seeds 1 to 11 and 12345). All 360 runs
passed. For each of the twelve runs the printed lines were identical from
zeros, from ones and from a random start with the mutant on, and from ones
with no mutant. The bench sets every variable and memory of its own before
use, takes its random numbers from its own generator seeded by ``+seed``,
times out on simulated time only, and reads its case files by name. Its
verdict on mutant 98 is a pass in every run, so it is not the source of a
varying verdict. Because the tool's own proof finds only idle RAM pins
changed, no test can catch the mutant.

Cause
=====

Once every run passes, the tool decides the verdict with two property proofs
(ABC ``pdr``), each started under a 35 s CPU-time limit (``prlimit --cpu=35``
in the proofs' command files). In M1 to M3 a mutant whose strict proof ended
was equivalent (106), one whose other proof alone ended was set aside as
changing only a RAM's idle pins (98), and one with neither was a survivor
(96, 104 and 108). The times of both proofs for mutant 98 are given below,
as ``pdr`` printed them and, in M3, as the process's CPU time was sampled
every 0.5 s.

=====  =====================  ==========================  ========================
Run    Set-aside proof        Strict proof at the limit   Sampled CPU time (M3)
=====  =====================  ==========================  ========================
M1     proved at 25.65 s      last line at 24.31 s
M2     proved at 26.10 s      last line at 25.80 s
M3     proved at 25.84 s      last line at 25.66 s        set-aside proof ended
                                                          between 32.2 and 32.7 s,
                                                          strict one killed at 35 s
=====  =====================  ==========================  ========================

The set-aside proof ends some 2.5 s (7%) inside its limit. On identical input
the strict proof got 6% further in M2 than in M1 within the same limit, and
the set-aside proof ended on different invariants (827 clauses in M1, 831 in
M2 and M3), so the work done per CPU second and the proof's own path vary
between runs by about that margin. A run that is 7% slower would leave
mutant 98 a survivor and the control score at 80% (16 of 20), and one in
which the strict proof ends would make it equivalent. This is the command's
own time limit and is not worked around in the testbench. The check passes
with every one of these verdicts (at least 70% for control mutants), so
nothing fails under it.

Outcome
=======

The testbench is unchanged, and the known survivors of the testbench
description now give the three verdicts of this mutant. The bench check of
``det_engine`` passed afterwards (15 of 15 items, 71 s).

A run in which mutant 98 is a survivor or equivalent was not seen in M1 to M3,
so the flip itself was not reproduced. The strict proof never finished, and
the top's mutants were not run again, because no testbench file changed.
