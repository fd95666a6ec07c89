Release candidate 1
===================

Release candidate 1 rests on the first clean ``make signoff``, of commit
8a7ba0e (``clean_run.rst``), the release runs on its databases, and ``make
handoff`` built from them. It is not signed off, and is kept here as
measured. It does not count as a clean run either, because that run was
started three times in one build folder.

.. list-table::
   :header-rows: 1

   * - step
     - run
     - result
   * - ``make -j3 signoff`` from an empty build folder
     - ``bank-signoff-8``, ``walk-signoff-7``, ``top-signoff-5``, ``own-4``
     - bank PASS, walk engine PASS, top FAIL (hold at FF, slew at SS, one
       clock pin); flat timing fails on the same hold
   * - ``signoff run --release``
     - ``bank-release-1``, ``walk-release-1``
     - FAIL at both on mutants by ``rme_tb`` alone (figures in
       ``clean_run.rst``). All other checks passed and all figures matched
       the record.
   * - ``signoff run --release`` at the top
     - ``top-release-1``
     - FAIL on slack, electrical and clocks, as its normal run; mutants
       (26 of 30 by ``rme_tb``) and the record passed
   * - ``make handoff``
     - from the clean run's final databases, at commit 60df98c
     - 44 files, 638 MB, each sha256 in ``MANIFEST``. The resolved SDC,
       port budgets and pin orders equal the committed ones in
       ``handoff/``.

The misses, their causes and the attempts made stand in ``clean_run.rst``,
``top_stages.rst``, ``top_cts_hold.rst``, ``reset_pin_clock.rst`` and
``mutants.rst``. The views in ``build/handoff/`` are built, not committed.
