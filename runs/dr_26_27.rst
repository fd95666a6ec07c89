Fence cases for DR-26 and DR-27
===============================

The review of the admission rule left two rows of the design review without
a test. DR-26 asks for the fence's bound of 1,200 cycles to be checked with
a DRAM that answers in 16 cycles, the latency that the specification's
derivation assumes, while ``fence_lift_bank0`` ran only with the DRAM model
at 2 to 6 cycles. DR-27 asks for a case that fences a bank while the
free-frame list is empty and checks what the interface says happens then:
the fence outlasts its bound, admission stays closed for every bank, and
the block goes on once firmware pushes frames.

We added two commands to the case reader of ``rme_tb``. ``dram N`` sets the
DRAM model's latency for the rest of a case, and the next case goes back to
the run's own. ``check held NAME`` fails unless a request to the page is
still waiting for ``host_req_ready``. The traffic of ``fence_lift_bank0``
moved, unchanged, to ``fence_lift_traffic.txt``, and a second case,
``fence_lift_bank0_dram16``, sends it after ``dram 16``. Both run in
``+test=cases`` at depth 16 and in the bench run of ``fence_lift.txt`` alone
at depth 8. ``wait unfence`` fails unless ``STATUS`` reads the bank
unfenced and ``host_req_ready`` has been high, both within 1,200 cycles of
the release. The new case ``fence_no_frames`` empties the list, writes to 16
cached flash pages of bank 0, checks that the bank is fenced, sends a read
of a cached page of bank 1, and checks after 2,000 cycles that the read is
still held and the bank still fenced. It then pushes 16 frames, and the case
must end with every request done and no bank fenced. No new bench run was
needed, so the top still has ten runs in ``+test`` and one more bench in
its sign-off configuration, and the runs took 7.9 s together in
``dr-bench-1``, against 8.0 s for the same check on the commit before.

Runs
----

``dr-bench-1`` is ``signoff run signoff/rme.toml --only lock,design,bench``
and ``dr-cover-1`` is ``--only coverage,mutants`` on the same sources. From
the log of ``+test=cases`` in ``dr-bench-1``::

    cycle 80317: -- case fence_lift_bank0
    cycle 85049: bank 0 read unfenced 165 cycles and host_req_ready rose 162 cycles after the release
    cycle 86789: -- case fence_lift_bank0_dram16
    cycle 92727: bank 0 read unfenced 178 cycles and host_req_ready rose 175 cycles after the release
    cycle 94453: -- case fence_no_frames
    cycle 99227: the request presented has waited 1999 cycles for host_req_ready
    BENCH PASS
    PASS  bench        13 of 13 items passed, 107 s

and from the bench of ``fence_lift.txt`` at depth 8 in ``dr-cover-1``::

    cycle 5549: bank 0 read unfenced 378 cycles and host_req_ready rose 91 cycles after the release
    cycle 13307: bank 0 read unfenced 236 cycles and host_req_ready rose 116 cycles after the release
    PASS  coverage     3 of 3 items passed, 424 s

.. list-table:: Cycles from the release to the lift (``host_req_ready`` / ``STATUS``)
   :header-rows: 1

   * - depth
     - DRAM 2 to 6 cycles
     - DRAM 16 cycles
     - run
   * - 16
     - 162 / 165
     - 175 / 178
     - ``dr-bench-1``
   * - 8
     - 91 / 378
     - 116 / 236
     - ``dr-cover-1``

At 16 cycles the lift is 116 to 175 cycles, about a seventh of the bound,
and well under the 999 cycles that the specification's table gives as the
worst case. The same ``--only lock,design,bench`` at ``rme_bank`` and
``rme_walk``, where ``rme_tb`` drives the partition through the top, passed
13 of 13 items each with the new cases. In ``dr-cover-1`` coverage was 99.5% of lines and 98.7% of
branches by the top's bench alone, and 26 of 30 mutants and 19 of 20 in
control logic were caught::

    PASS  mutants      2 of 2 items passed, 988 s

Each test fails on a bad input
------------------------------

We checked that each case can fail, with scratch copies outside the
repository, none of them committed:

.. list-table::
   :header-rows: 1

   * - change
     - case
     - result
   * - bound set to 170 cycles in a copy of the testbench
     - ``fence_lift.txt``
     - ``fence_lift_bank0`` passes (153 cycles), ``fence_lift_bank0_dram16``
       fails: "bank 0 still fenced 170 cycles after the write responses
       resumed"
   * - admission left open during a fence, as before DR-25, in a copy of
       ``rme_admission.sv``
     - ``fence_lift.txt``
     - both cases fail: "bank 0 still fenced 1200 cycles after the write
       responses resumed"
   * - the same copy
     - ``fence_no_frames.txt``
     - fails: "every request to page r has been taken"
   * - ``frames 16`` removed from a copy of the case
     - ``fence_no_frames.txt``
     - fails: "host_req_ready has been low for 5000 cycles", with 16 writes
       of bank 0 waiting for their completions

The first row shows that the 16-cycle case is the stricter of the two, and
the last that the case fails if the fence never lifts.

Not checked
-----------

No RTL fault was found, and the RTL is unchanged. Two banks fenced together
with the DRAM at 16 cycles has no case. ``fence_no_frames`` runs only at
depth 16 in CI; by hand it also passed at depth 8 (seeds 1 and 2). The
specification gives no bound for the lift after frames are pushed, so the
case checks only that it comes, within the host's 5,000 cycles. The runs on
the netlists (``gatesim``) were not made.
