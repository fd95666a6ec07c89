CI time
=======

``.ci/run`` took 1,894 s on a 15-core machine with its nine steps in turn,
against the 20 minutes aimed at. Timed one by one on 6 CPUs from an empty
build folder, the three bench steps (lock, design rules, testbench,
coverage and mutants) took 547, 320 and 258 s, the two placements 301 and
474 s, and early sign-off 104 s. A bench step is bound by its compiles and
by one mutant proof per drawn mutant. One C++ file of the full testbench
takes a compiler 80 to 90 s alone, and the bench, coverage and mutant
builds of the same design are made at each level. Global placement used
about two threads even when given four.

The benches and both placements now start together, each floorplan check
follows its placement, the top's synthesis follows the bank's check, and
early sign-off follows the rest. Thread shares are set for 15 cores (6, 3
and 2 for the benches, 2 for each placement, then 4 for early sign-off)
and scaled to ``nproc``. Each step writes a separate log, printed when it
ends with its verdict and time, and the count and exit status are as
before. Stub commands that fail (a bench, a floorplan check and early
sign-off) gave "6 passed, 3 failed" and exit 1.

.. list-table:: ``.ci/run`` from an empty build folder, 6 CPUs (s)
   :header-rows: 1

   * - step
     - one after another
     - side by side
   * - bench ``rme``
     - 547
     - 1,086
   * - bench ``rme_walk``
     - 320
     - 1,100
   * - bench ``rme_bank``
     - 258
     - 937
   * - bank placement
     - 301
     - 332
   * - walk engine placement
     - 474
     - 518
   * - early sign-off
     - 104
     - 184
   * - total, with the three steps not listed
     - 2,031
     - 1,100

No outcome changed, and the placed databases were the same bit for bit
at 1, 2 and 4 threads. On 15 cores the longest chain is the walk engine's
placement, its check and early sign-off, about 650 s by the steps' times at
their 15-core shares. That run has not been made on a 15-core machine.
