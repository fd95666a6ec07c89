Release 1.2
===========

Release 1.2 recovers power and area without changing a port or a pin, and
carries the repairs of the merge path. Its RTL differs from release 1.1's
(b15f4b7) in three commits, listed in the README's "RTL freeze": 7b040b5 (a
free pending-table entry holds its fields, so that the entries can be
clock-gated), 9d41999 (a ``MERGE`` request starts or is refused at once,
and a merge's frame counts once against a push) and 2fcd057 (a merge that
finds its page mapped but not split hands the page back to the miss queue,
``merge_unsplit_1.2.rst``). Synthesis inserts the kit's clock gates, the
partitions have the narrower outlines of ``partitions_1.2.rst``, the hold
margins are those of the specification's "Hold repair", and the clock
trees have the branch and feed-net splits of ``clock_slew_1.2.rst``.

Sign-off gives SIGNOFF PASS at every level, and ``signoff run --release``
passes at every level. Two of our own checks miss their bars: the clock
report (the boundary into and out of ``u_bank0`` at 67.0 ps at SS, against
50 ps) and the clock slew at TT (eight pins of the partitions' trees at 61.5
to 66.0 ps in the top's context, against 60 ps). Both are listed below with
their causes, and neither was repaired in this release.

The build
---------

One build folder, started empty on 2026-12-29 at 03:25 UTC in a fresh
clone, holds every level. Every stage ran through the project's make
targets, which run a stage again when the content of its inputs changes
(each stage keeps a key, the sha256 of its input files and settings); no
database was edited by hand or copied in.

.. list-table::
   :header-rows: 1

   * - level
     - stages, UTC on 2026-12-29
     - target
   * - ``rme_bank``
     - synthesis 03:25 to the timing views 04:19, one run
     - ``make bank-abstract PARTITION_THREADS=7``
   * - ``rme_walk``
     - synthesis 03:45 (on 2fcd057, the hand-back RTL) to the timing
       views 05:15, one run
     - ``make walk-abstract PARTITION_THREADS=7``
   * - ``rme``
     - synthesis 05:16 to placement 05:25; the tree stage and every later
       stage again from 05:38 on 29c47b2, to the final stage at 07:17
     - ``make top-final TOP_THREADS=8``
   * - hand-off text views
     - after the final stages
     - ``make handoff-text-rme_walk handoff-text-rme_bank``, and the top's
       in ``make top-final``

The top's first pass through the tree stage read its ``clk_lite`` root
buffer over the slew bar on the stage's own estimate, and that run was
stopped in global route. Commit 29c47b2 adds the BUFx4 that drives that
root (FLW 958, ``clock_slew_1.2.rst``); the same target then found the tree
stage's key changed and ran it and every later stage again on the first
run's placement.

On the release commit every stage key of every level, recomputed from the
checkout, equals the key that the build holds, so ``make`` finds every
level's final stage up to date and would build nothing. The commits after
29c47b2 change testbenches, test cases, our own checks and documents. One
of our own checks' files, ``flow/checks/flat_timing_design.tcl``, is also
an input of the top's final stage, which runs the clock report; the change
to the flat timing check below leaves it as it was at 29c47b2.

Sign-off runs
-------------

All on the build above, from the clone at the commit named, each into an
output folder of its own, ``-j 4`` at a partition and ``-j 8`` at the top.

.. list-table::
   :header-rows: 1

   * - run
     - command
     - commit
     - verdict
   * - ``bank-signoff-14``
     - ``signoff run signoff/rme_bank.toml --record``
     - 7ad7d6a
     - SIGNOFF PASS, 29 checks passed, 25 figures recorded
   * - ``walk-signoff-13``
     - ``signoff run signoff/rme_walk.toml --record``
     - 7ad7d6a
     - SIGNOFF PASS, 29 checks passed
   * - ``top-signoff-15``
     - ``signoff run signoff/rme.toml --record``
     - 7ad7d6a
     - SIGNOFF PASS, 30 checks passed, ``levels`` included
   * - ``bank-release-8``
     - ``signoff run signoff/rme_bank.toml --release``
     - 7ad7d6a
     - PASS, 30 checks, the record compared
   * - ``walk-release-7``
     - ``signoff run signoff/rme_walk.toml --release``
     - 7ad7d6a
     - PASS, 30 checks, the record compared
   * - ``top-release-6``
     - ``signoff run signoff/rme.toml --release``
     - 1952ff5
     - PASS, 31 checks, the record compared
   * - ``own-12``
     - ``make -k own-checks CHECKS_LAYOUTS= CHECKS_TIMING_STAMPS=
       LAYOUT_STAMPS=`` on the build's final databases
     - 1952ff5
     - scan shift, reset, flat timing and layout figures pass; clock report and clock slew fail

An earlier top sign-off on the same databases (commit ccda3e4) failed on
``mutants`` alone, 25 of 30 caught: a bank fold stuck in the walk engine's
ring of waiting pages (``u_walk.u_queue.wait_bank``) survived, since the top
bench saw no output change when a handed-back page's walk updated the wrong
bank. The walk engine's own bench catches it at ``up_bank``. Commit 7ad7d6a
has the top bench read each handed-back line again and require it to leave
resolved; the mutant then fails the top's 12th run, and the top's mutants
read 26 of 30 and 18 of 20.

The partitions' release runs took 18 and 36 minutes beside the top's
sign-off, and the top's release run 75 minutes beside our own checks and
CI. The release runs count each level's own testbench alone: mutants 28 of 30 and
19 of 20 at the bank, 26 and 16 at the walk engine and 26 and 18 at the
top; coverage 100% and 100%, 99.2% and 98.2%, 99.5% and 98.7%.

``make handoff`` on 9885f86 then ran no stage of any level
(make's trace shows only the phony hand-off targets) and wrote 42 views with
their sha256 into ``build/handoff/MANIFEST`` (590 MB). The resolved SDCs,
port budgets and pin orders equal the committed copies in ``handoff/``.

Figures
-------

.. list-table:: Sign-off figures against release 1.1
   :header-rows: 1

   * - figure
     - release 1.1 (``bank-signoff-13``, ``walk-signoff-12``, ``top-signoff-14``)
     - release 1.2 (``bank-signoff-14``, ``walk-signoff-13``, ``top-signoff-15``)
   * - power at SS, each level on its own workload
     - bank 27.07, walk engine 27.68, top 161.46 mW
     - 20.86, 21.88, 129.46 mW
   * - setup at SS
     - +127.2, +8.5, +30.7 ps
     - +42.1, +15.2, +15.7 ps
   * - hold at FF
     - +13.1, +14.8, +3.0 ps
     - +4.4, +11.3, +12.4 ps
   * - cell area
     - 4,089, 5,752, 5,524 um2
     - 3,401, 4,914, 5,008 um2
   * - cells at synthesis (sign-off figure ``synth_cells``)
     - 24,412, 33,936, 21,032
     - 19,278, 29,238, 21,032
   * - utilization
     - bank 55.1%, walk engine 55.7%
     - 53.8%, 55.9%
   * - port skew at SS
     - 5.2, 15.5, 18.3 ps
     - 9.5, 29.1, 15.9 ps
   * - clock slew at register pins, TT
     - 22.5, 25.0, 29.2 ps
     - 38.2, 44.4, 29.7 ps
   * - static IR drop, worst rail
     - 0.787%, 0.684%, 0.911%
     - 0.595%, 0.586%, 0.753%
   * - HB4xp67 hold cells in the final netlist
     - 
     - 470, 1,147, 1,683
   * - mutants, all and control
     - 28/19, 26/16, 26/19
     - 28/19, 26/16, 26/18
   * - coverage, lines and branches
     - 100/100, 99.2/98.1, 99.5/98.7%
     - 100/100, 99.4/98.4, 99.5/98.7%

The hold cells were counted in each level's ``6_final.v`` by cell name.
The bank's hold margin is smaller than release 1.1's because its hold
margin in the flow fell from 20 to 10 ps (the specification's "Hold
repair"); the flat timing below sees the bank's worst hold inside the
top at +2.6 ps.

Our own checks
--------------

.. list-table:: Run ``own-12``, ``make -k own-checks`` on the build's final databases
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - PASS. The bank's chain 4,809 stages and the walk engine's 6,336 at
       their own level; at the top eight chains, 4,811 through each bank,
       6,338 through the walk engine, 3,805 and 3,805 through the top's
       ``clk`` registers and 232 on ``clk_lite``, each at its expected length
   * - four-state reset
     - PASS in all ten cases: 17 control outputs and eight ``scan_out``
       known, ``host_req_ready`` 260 to 262 cycles after ``rst_n``, the
       ``ctl_`` outputs low by the edge due in every case from a running
       state
   * - flat timing
     - PASS. Func SS setup +15.6 ps, hold +23.7 ps; func FF setup
       +211.1 ps, hold +2.6 ps; shift SS and FF pass with the same hold.
       No unclocked register pin of 33,439
   * - clock report
     - FAIL at SS: top to ``u_bank0`` 67.0 ps and ``u_bank0`` to top
       66.0 ps, against 50 ps. At FF 48.4 ps at worst (passes). The other
       boundaries read 40.0 ps at SS at most
   * - clock slew at every tree pin, TT
     - FAIL. Bank 53.0 ps (passes); walk engine 65.0 ps at
       ``clkbuf_3_0_0_clk/A`` and 64.0 ps at its copy; the top in context
       eight pins over 60 ps (``u_bank2``, ``u_bank0`` and ``u_bank1``
       ``clkbuf_0_clk/A`` and ``clkbuf_regs_0_/A`` at 61.5 to 66.0 ps, and
       the walk engine's two), with the top's own tree at 45.7 ps
   * - layout figures
     - PASS. SLVT bank 1.2%, walk engine 1.6%, top 0%; utilization 53.8%
       and 55.9%; widest plain channel 8.18 um at the top

The flat timing check was changed for this release (commits d9d9fe8 and
1952ff5). The top's SDC counts every port budget from the register pin
nearest the mean clock arrival at the top's registers. At the top's
sign-off the partitions are blocks, which that mean leaves out, but in the
flat netlist their registers are plain cells, so the mean moved into the
partitions and the reference became a ``u_bank3`` register at 427.7 ps
(SS), about 80 ps after the top's registers. The check then read
``media_cpl_ready`` to ``u_completion_queue`` at -5.9 ps on this same
layout, where the top's sign-off reads +15.7 ps. It now takes the mean over
the top's own registers and prints the pins it used: at SS
``u_delay_line.out_data[397]/CLK``, the pin that sign-off chose.
``make flat-timing-selftest`` fails all seven spoiled inputs, among them
the SDC with its budgets counted from the clock's edge at the port.


Pictures and CI
---------------

``img/release_1.2/rme_routed.png``, ``rme_bank_routed.png`` and
``rme_walk_routed.png`` were drawn from the build's final DEF files by
``flow/common/layout_image.py``, with the commands of the make targets
``routed.png``, written outside the build folder.

``.ci/run`` passed 10 of 10 steps on 9885f86 in a fresh clone with an empty
``HOME``, on 7 of the machine's 15 cores, in about 35 minutes.

Open
----

- The boundary of ``u_bank0`` at SS. The bank's registers arrive at a
  mean of 435.5 ps against the top's 378.3 ps; ``u_bank2``'s arrive at
  383.8 ps. ``u_bank0`` is the bank farthest from the clock pin, and its
  clock comes through a chain of seven LVT BUFx24 over about 248 um,
  which the routed ECO stage can lengthen but not shorten, since it swaps
  cells only between LVT and RVT. Fewer, wider-spaced repeaters in that
  chain would take the bank earlier; no run has tried it.
- The clock slew at the partitions' tree entries in the top's context. The
  first tree pins of three banks (``clkbuf_0_clk/A`` and ``clkbuf_regs_0_/A``,
  61.5 to 66.0 ps) are inside the bank, behind its clock port; at the
  bank's own level, with its SDC's driver at that port, the same pins read
  under the bank's worst of 53.0 ps. The walk engine's ``clkbuf_3_0_0_clk/A``
  and its copy (65.0 and 64.0 ps) hang on one BUFx24 that drives nine
  BUFx24 inputs, since the feed-net split that the top's tree has is not in
  the walk engine's flow (``clock_slew_1.2.rst``). Sign-off's clock slew,
  which reads register and macro clock pins, passes at every level.
