=======================
Continuous Integration
=======================

.. sectnum::

CI time
=======

``make ci`` runs five steps: the reference model's tests
(``ci-model``), the lock, design, testbench, coverage and mutant checks of
each level (``ci-function-top``, ``ci-function-engine``), the engine flow
through global placement with the floorplan check and its early sign-off
run (``det_engine-ci``), and the early sign-off run of the top on its
synthesized netlist (``ci-top-early``). Before commit ``c72b22c`` the
steps ran one after another, and the CI run at commit ``21887cd`` took 23.5
minutes from a fresh clone, against a goal of 20.

Run C1 timed each step alone in a fresh clone of ``5959ccc`` with an empty
build folder and an empty home folder. Each step was held to four threads.
The function runs were given ``-j 4``, the engine stages ran with four
OpenROAD threads instead of the flow's eight, and the top's early run was
bound to four cores. The engine's early run kept the tool's default and
started six timing sessions for about 50 s. The place-and-route flow ran on
eight threads beside it, and other jobs on the remaining cores brought the
load average up to 19. The times are listed below.

==========================  ======================================  =========
Step                        Part                                    Time (s)
==========================  ======================================  =========
``ci-model``                pytest, 30 tests                        32
``ci-function-top``         whole                                   812
``ci-function-top``         until the first mutant run              531
``ci-function-engine``      whole                                   443
``det_engine-ci``           synthesis                               104
``det_engine-ci``           floorplan, grid, global placement       401
``det_engine-ci``           floorplan check and early run           113
``ci-top-early``            synthesis                               25
``ci-top-early``            early run                               99
Sum                         five steps and the kit copy             2,032
==========================  ======================================  =========

The top's function run is the longest step. Its mutant check first runs
two Yosys sessions of one thread each on the whole mutated design
(``mutants/proofs/spread.log`` and ``proof.log`` in its folder), which took
7 minutes, and only then starts the mutant runs. Every other step used
less than a third of the sum, and no step needed another's result apart
from the kit copy and the two netlists.

The steps now run as parallel jobs of one make, which goes on past a failed
step (``-k``) and prints each job's output whole (``-O``). A step that
passes writes a marker under ``build/ci/pass``, and the ``ci`` target
counts the markers, so every step still runs and is counted. One make
makes the kit copy and each netlist once for all steps. The core count is
taken from ``nproc``. The top's function run gets every core, because its
mutant runs come last and alone, and the engine's function run and the
top's early run get a third each (5 of 15).

Run C3 measured the new CI once, as ``bash .ci/run`` with ``CI=true``, in a
fresh clone of ``5959ccc`` with the CI change of commit ``c72b22c`` applied,
an empty build folder and an empty home folder. The whole run was bound to
four cores (``taskset -c 0-3``), so the core shares were 4 and 2. The
place-and-route flow ran its detailed routing on eight other threads
throughout, and the load average was 7 to 16. The run ended as follows.

.. code-block:: text

   ci: ci-model passed at 73 s
   ci: ci-function-top passed at 1021 s
   ci: ci-function-engine passed at 1039 s
   ci: det_engine-ci passed at 745 s
   ci: ci-top-early passed at 276 s
   ci: 1039 s on 4 cores
   ci: 5 passed, 0 failed

The CI times before and after the change are compared below.

===========================================  ==========  ============  ==========
Run                                          Cores       Minutes       Kind
===========================================  ==========  ============  ==========
CI at ``21887cd``, steps in sequence         8 a step    23.5          measured
C1, sum of the steps in sequence             4           33.9          measured
C3, steps in parallel                        4           17.3          measured
Steps in parallel                            15          about 11      estimate
===========================================  ==========  ============  ==========

The 15-core figure is an estimate, since no run used more than four
cores. C3 used 4,067 s of processor time, which is 4.5 minutes on 15 cores,
so there the time is set by the longest chain of steps. The engine path
takes about 10.3 minutes by the figures of C1, with no gain taken for the
flow's eight placement threads. The top's function run takes about 9.5
minutes, because its Yosys sessions need about 6.5 minutes on a core of
their own and its mutant runs and proofs, about 1,100 s of processor time
in C1, are shared over 13 or more cores. The estimate allows another
minute for the start, when both function runs build their testbenches at
once.

Run C2 was the same measurement on commit ``c72b22c`` itself. It took
1,151 s on four cores, and ``det_engine-ci`` failed on two rules of the
floorplan check while the other four steps passed, which shows a failed
step counted without stopping the others. The two rules failed on the
check script and the documents at that commit, not on the CI change.

.. code-block:: text

   FAIL utilization: could not be checked: FLOW_FLOORPLAN is not set
   FAIL withdrawn: 150 repository files and build/ searched, 1 name the withdrawn shape doc/integration.rst
   ci: 4 passed, 1 failed

Note that the floorplan check now searches ``build/`` for the withdrawn
macro while the function runs write into ``build/ci``. A file that is
removed between grep's listing and its read makes the rule fail. This did
not happen in C2 or C3.

Run C4 ran ``.ci/run`` in a fresh clone of commit a3d5080 (release 1.0 and
its records) with an empty home folder and a bare environment, on 15
cores, beside no other work. All five steps passed in 492 s.

.. code-block:: text

   ci: det_engine-ci passed at 492 s
   ci: 492 s on 15 cores
   ci: 5 passed, 0 failed

Run C5 ran ``.ci/run`` in a fresh clone of commit 5daae8f (run G8's
records) with an empty home folder, on 15 cores, beside no other work. All
five steps passed in 330 s.

.. code-block:: text

   ci: ci-function-top passed at 330 s
   ci: 330 s on 15 cores
   ci: 5 passed, 0 failed
