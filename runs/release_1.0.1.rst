Release 1.0.1
=============

Release 1.0.1 is commit bce83f2. It changes no design file, constraint or
flow setting of release 1.0 (commit c9637ad). It changes only the check
that stops a build when the timer does not hold a level's resolved hand-off
SDC as it holds the project's.

That check writes both SDCs back out of the timer with ``write_sdc`` and
compared the two files line by line. ``write_sdc`` writes some commands in
an order that it does not fix from one process to the next, such as the
per-cell derates of a design with more than one macro type, so the check
failed at random on ``rme_bank`` and ``rme_walk`` even though the two
constraint sets were equal. On another machine of the same kind, a clean
``make -j3 -k signoff`` on release 1.0's record commit was seen to stop
there for both partitions (``build/handoff/sdc/rme_bank_func.sdc is not read as
flow/sdc/rme_bank_func.sdc is``), and ``-k`` then skipped every sign-off
run behind it. Release 1.0's clean run passed this check by the order that
its processes happened to write, so its record holds for the runs it names
but not for any machine.

``flow/handoff/sdc_same.py`` now compares the two files as multisets of
commands. It joins a command continued over several lines (the top writes
its false path through the partitions' ``scan_in`` pins that way), sorts
the members of each ``[list ...]``, and fails on a changed value, an added
or a missing command or list member. A missing file, or one cut inside a
command, is reported as not compared, which fails the build too.
``make handoff-sdc-selftest`` runs it on the cases in
``tests/cases/handoff_sdc/`` and is part of CI. The first version of the fix
(commit edd9560) compared single lines only and refused the top's continued
command, so its clean run was stopped after 40 minutes, before it reached
the top, and started again on bce83f2 in an empty folder.

No other own check compares a file whose order the timer, the router or a
Python dict does not fix. The port budgets are rebuilt from the written
SDCs into a table sorted by port, the pin orders and the resolved SDCs are
written by our own scripts in a fixed order, and the scan and reset checks
compare counts and simulation results.

Runs
----

.. list-table::
   :header-rows: 1

   * - step
     - run
     - result
   * - ``make -j3 -k signoff PARTITION_THREADS=7 TOP_THREADS=7`` from an
       empty build folder, started 04:36:59 UTC on 2026-12-27
     - ``bank-signoff-11``, ``walk-signoff-10``, ``top-signoff-12``,
       ``own-8``
     - SIGNOFF PASS at every level, and every own check passes. ``make``
       exited 0 after 305 minutes
   * - ``signoff run --release``, 4 threads at the partitions and 8 at the
       top
     - ``bank-release-5``, ``walk-release-4``, ``top-release-4``
     - PASS at every level with the record compared, in 948, 2,136 and
       4,514 s
   * - ``make handoff``
     - from the release run's final databases
     - 42 views and ``MANIFEST``, 637 MB, in 4.7 minutes. The resolved
       SDC, port budgets and pin orders equal the committed ones in
       ``handoff/``

The partitions' release runs started once their sign-off runs had passed,
while the top was being built. To land within the session, the top's
release run started when the clean run's top sign-off started and ran
beside it, rather than after it as in release 1.0. Both read the same
final databases and wrote only to their own output folders. CI
(``.ci/run``) passed 10 of 10 steps in 64 minutes on commit 1f0fac2, which
adds release 1.1's change to bce83f2, pinned to 3 of the 15 cores beside
this run.

Against release 1.0
-------------------

The partitions and the top repeat release 1.0 exactly:

- the routed pictures of ``rme_bank``, ``rme_walk`` and ``rme`` and the
  top's clock route picture, drawn from the final databases by the same
  scripts, are byte for byte the files in ``img/release_1.0/``;
- every figure and every item of the sign-off reports of
  ``bank-signoff-11``, ``walk-signoff-10`` and ``top-signoff-12``, and of the
  three release runs, equals that of the matching release 1.0 run, except
  ``rtl_simulation_s``, the simulator's run time. ``--record`` wrote
  ``runs/signoff.csv`` unchanged;
- the top's hold buffers after the tree (8,845), its global-route
  wirelength (743,252 um) and its routed wirelength (680,981 um) are
  release 1.0's, and so are the clock report's tables at SS and FF;
- the tables of our own checks in ``own-8`` (flat timing in both modes at
  SS and FF, the clock report at every level) equal those of ``own-7`` but
  for the file paths that they name, and the scan shift, reset and layout
  figure checks print the same lines;
- of the 42 hand-off views, 33 have release 1.0's sha256 (LEF, Liberty and
  clock insertion tables of every level, the final netlists, the text
  views). The three GDS files are equal once the dates in their library
  and structure headers are blanked, the three SPEF files differ only in
  their ``*DATE`` line, and the three netlists without scan differ only in
  the checkout path of their ``src`` attributes (``/work/r101`` against
  ``/work/rel``).

The pictures were drawn and the reports compared by scripts that write
outside the build folder, and the figures named here were read from the
two builds' reports.


Verdicts
--------

.. list-table:: Verdicts by check in the sign-off runs (items passed), the same as release 1.0's
   :header-rows: 1

   * - check
     - ``rme_bank``
     - ``rme_walk``
     - ``rme``
   * - lock
     - pass (2)
     - pass (2)
     - pass (2)
   * - design
     - pass (14)
     - pass (14)
     - pass (14)
   * - bench
     - pass (11)
     - pass (14)
     - pass (13)
   * - coverage
     - pass (3)
     - pass (3)
     - pass (3)
   * - mutants
     - pass (2)
     - pass (2)
     - pass (2)
   * - gatesim
     - pass (16)
     - pass (22)
     - pass (20)
   * - size
     - pass (2)
     - pass (2)
     - pass (2)
   * - equiv
     - pass (6)
     - pass (6)
     - pass (6)
   * - rtl
     - pass (7)
     - pass (7)
     - pass (6)
   * - structure
     - pass (7)
     - pass (7)
     - pass (7)
   * - crossings
     - pass (2)
     - pass (2)
     - pass (2)
   * - frozen
     - N/A
     - N/A
     - N/A
   * - placement
     - pass (4)
     - pass (4)
     - pass (4)
   * - macros
     - pass (11)
     - pass (11)
     - pass (11)
   * - grid
     - pass (7)
     - pass (7)
     - pass (7)
   * - routing
     - pass (6)
     - pass (6)
     - pass (6)
   * - antenna
     - N/A
     - N/A
     - N/A
   * - power
     - pass (3)
     - pass (3)
     - pass (3)
   * - ir
     - pass (2)
     - pass (2)
     - pass (2)
   * - drc
     - pass (3)
     - pass (3)
     - pass (3)
   * - lvs
     - pass (7)
     - pass (7)
     - pass (7)
   * - corners
     - pass (11)
     - pass (11)
     - pass (11)
   * - parasitics
     - pass (3)
     - pass (3)
     - pass (3)
   * - slack
     - pass (36)
     - pass (36)
     - pass (30)
   * - clocks
     - pass (10)
     - pass (10)
     - pass (16)
   * - electrical
     - pass (13)
     - pass (13)
     - pass (13)
   * - sdc
     - pass (20)
     - pass (20)
     - pass (20)
   * - constrained
     - pass (19)
     - pass (19)
     - pass (19)
   * - exceptions
     - pass (3)
     - pass (3)
     - pass (3)
   * - rebuilt
     - pass (3)
     - pass (3)
     - pass (6)
   * - levels
     - N/A
     - N/A
     - pass (2)
   * - goals
     - pass (1)
     - pass (1)
     - pass (4)
   * - faults
     - N/A
     - N/A
     - N/A
   * - record
     - N/A
     - N/A
     - N/A

The release runs add the record at every level (pass), and the bank's and
walk engine's mutants and coverage by their own testbenches: bank 28 of 30
and 19 of 20 with 100% of lines and branches, walk engine 26 and 16, top 26
and 19, as in release 1.0.

