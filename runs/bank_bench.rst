The bank's own testbench as its sign-off bench
==============================================

A release run counts the design's own bench alone and leaves out every
``[[extra_bench]]``. The bank used to be tested where it stands, by the
top-level testbench ``rme_tb`` at instance ``dut.u_bank0``, and by that bench
alone it caught 25 of 30 mutants (``bank-release-1``), against a bar of 26.
The bank's bench ``rme_bank_tb``, which drives one bank at its own ports as
the crossbar does and checks every field in every cycle against a port-level
model, was only an extra bench.

The two have now changed places. ``designs/rme_bank.json`` names
``rme_bank_tb`` as the bench, with eight runs (``workload``, ``table``,
``masks``, ``fence``, ``cache``, ``reset`` and ``random`` with seeds 1 and 2),
and ``rme_tb`` with its ten runs is an extra bench in
``signoff/rme_bank.toml``. Every check still sees both benches except a
release, and the bank's power now comes from ``rme_bank_tb +test=workload``.

An extra bench of another top
-----------------------------

``signoff`` describes an extra bench as one of the same top, and its table
has no ``instance`` or ``data`` key. It accepted ``rme_tb``, whose ``dut`` is
``rme`` with four ``rme_bank`` inside, without a word. The bench check runs
only the design's own bench (``signoff run signoff/rme_bank.toml --only
lock,design,bench --out build/s1`` listed the bench's seven runs and its
``dut``, clock and reset items). The coverage and mutant checks built
``rme_tb`` with the rest of the RTL, ran all ten of its runs, and counted
what they caught under names such as ``rme_tb.test=cases``. The runs read
their case files from the checkout's ``tests/cases``, as before. What the
arrangement cannot express is which copy of the bank ``rme_tb`` stands for,
so the mutant sits in all four copies there, and ``rme_tb`` no longer gives
the bank's power or its gate-level runs. The top's own sign-off still runs
``rme_tb`` in full.

Workload
--------

We measured what bank 0 sees in ``rme_tb +test=workload`` with a counter
bound to every ``rme_bank`` in a local Verilator build of ``rme_tb`` (RTL,
seed 1, a scratch measurement outside the repository and outside sign-off).
It counted handshakes, results and toggling bits at the bank's ports over the
whole run, which is also the window that the power check uses. Bank 0
carries most of that run, because its second hit window goes to bank 0 alone
while eleven of its splits wait in its pending table. Banks 1 to 3 saw about
1,040 lookups and 120 updates each.

The bank has no DRAM, AXI4 or media port, so that traffic reaches it only as
updates and results. Each walk that reads the table from DRAM arrives as an
open, a commit that writes the way (and the line map of a split page) and a
retire once the table write is acknowledged. Every resolved result becomes a
media request, to flash or to a DRAM frame.

The new ``+test=workload`` run of ``rme_bank_tb`` warms 64 pages in 48 sets
(16 sets with both ways, a third of the pages split). It then runs a window
of 5,000 lookups at one per cycle, where 30% of the lookups to split pages
write a frame line, 0.4% write a flash line and open a split, and 0.5% miss
on a cold page. Last, twelve pages are held in the pending table as
committed splits with their retires withheld, and 2,500 more lookups run at
one per cycle before the retires. The walks' updates take the bubbles 24
cycles apart, as the walk engine sends them. The bench counts the same
figures from its pins, prints them as ``FIGURE`` lines, and fails the run if
any of them falls below bank 0's figure in ``rme_tb``.

.. list-table:: Activity at the bank's ports, whole run
   :header-rows: 1

   * - figure
     - ``u_bank0`` in ``rme_tb +test=workload``
     - ``rme_bank_tb +test=workload``
   * - cycles (1 ns)
     - 10,008
     - 8,805
   * - lookups
     - 3,069
     - 7,588
   * - lookups per 1,000 cycles, whole run
     - 306.7
     - 861.8
   * - lookups in the busiest 1,000 cycles
     - 1,000
     - 1,000
   * - writes
     - 256 (8.3%)
     - 817 (10.8%)
   * - resolved
     - 3,001 (97.8%)
     - 7,466 (98.4%)
   * - resolved to a DRAM frame
     - 366 (11.9%)
     - 1,141 (15.0%)
   * - misses
     - 54
     - 95
   * - changes (a split opens)
     - 14
     - 27
   * - waits
     - 0
     - 0
   * - updates (open, commit, retire)
     - 204 (68 of each)
     - 366 (122 of each)
   * - updates per 1,000 cycles
     - 20.4
     - 41.6
   * - way writes, line-map writes
     - 68, 24
     - 122, 51
   * - input bits toggling per cycle
     - 9.81
     - 26.83
   * - output bits toggling per cycle
     - 2.36
     - 13.49

Power
-----

Both figures are ``signoff``'s power check on the same layout, the clean
run's bank (the database of ``bank-signoff-8``), at SS in mode ``func``. The
old one is from ``bank-signoff-8``'s report, on the ``rme_tb`` workload. The
new one is from ``signoff run signoff/rme_bank.toml --only power --out
build/p1`` (run ``bank-power-1``), with ``build/rme_bank`` linked to that
layout, on the new workload.

.. list-table:: Bank power at SS
   :header-rows: 1

   * - mW
     - ``rme_tb +test=workload`` (``bank-signoff-8``)
     - ``rme_bank_tb +test=workload`` (``bank-power-1``)
   * - total
     - 25.29
     - 27.07
   * - macros
     - 13.99
     - 14.03
   * - clock
     - 5.04
     - 5.04
   * - sequential
     - 5.13
     - 5.48
   * - combinational
     - 1.13
     - 2.51
   * - switching
     - 2.32
     - 3.20
   * - leakage
     - 0.71
     - 0.71
   * - window (ns)
     - 10,007.5
     - 8,805.0

The new workload draws 7.0% more power. Most of the bank's power is in the
macros and the clock, which hardly depend on the traffic, so nearly three
times the lookup rate adds only 1.8 mW, mostly in the combinational logic.
The top counts every bank at its own run's power, so its total will grow by
about 7.1 mW once the top is signed off against this bank run.

Mutants and coverage
--------------------

The draw is the same in every run (30 over all modules, 20 in control
logic). "Alone" is a scratch copy of ``signoff/rme_bank.toml`` without the
extra bench, run from the checkout's root on the same design file.

.. list-table:: Mutants caught and coverage
   :header-rows: 1

   * - run
     - benches
     - all
     - control
     - lines, branches
   * - ``bank-release-1``
     - ``rme_tb`` alone
     - 25 of 30
     - 17 of 20
     - 100%, 100%
   * - ``bank-bench-alone-1`` (``build/s0alone``)
     - ``rme_bank_tb`` alone, its first six runs
     - 26 of 30
     - 19 of 20
     - 100%, 100%
   * - ``bank-bench-1`` (``build/s2``)
     - ``rme_bank_tb`` with ``workload``, and ``rme_tb``
     - 28 of 30 (26 by ``rme_bank_tb``)
     - 19 of 20 (19)
     - 100%, 100%
   * - ``bank-bench-alone-2`` (``build/s3alone``)
     - ``rme_bank_tb`` alone, with ``masks``
     - 28 of 30
     - 19 of 20
     - 100%, 100%
   * - ``bank-bench-2`` (``build/s4``)
     - ``rme_bank_tb`` with ``masks``, and ``rme_tb``
     - 28 of 30 (28 by ``rme_bank_tb``)
     - 19 of 20 (19)
     - 100%, 100%

The bank's bench alone left mutants 9 and 25, which ``rme_tb`` catches with
its cases. The new ``masks`` run catches both (``runs/mutants.rst``). The
three survivors left (2, 23 and 92) are equivalent at the bank's ports, and
``rme_tb`` misses them too. All eight runs of the bench took 0.16 s together
in ``bank-bench-2``.

Gate-level runs, IR drop and the record
---------------------------------------

``signoff run signoff/rme_bank.toml --only gatesim,power,ir --out build/p2``
(run ``bank-power-2``) failed gatesim on the workload run, on the synthesized
netlist from seed 3 and on the final one from seed 1, which printed::

    ERROR cycle 8805: test plan: every lookup has its result

The bench counted ``rs_valid`` from the first cycle, and a gate-level run
starts the outputs at random, so a result before the reset was counted. The
port counts now start once the sweep has ended. The figures at the RTL are
unchanged, and ``--only gatesim --out build/g1`` (``bank-gatesim-1``) passed
all 16 runs. The same power of 27.07 mW raises the static drop on VDD from
0.749% in ``bank-signoff-8`` to 0.787%, against the partition's 0.8%. VSS
stays at 0.387%. The margin on VDD is now 0.013%, or 0.08 mV of the 5.04 mV
allowed.

The bank's recorded figures in ``runs/signoff.csv`` came from ``rme_tb``. We
recorded the new power and the workload's figures with ``signoff run
signoff/rme_bank.toml --only lock,design,bench,power --record --out
build/r1`` (``bank-record-1``), and removed the four bench rows that the
bank's run no longer prints (hit rate, hit window and latency, all of
``rme_tb``). ``--only bench,record --out build/r3`` then passed 14 of 14.

Release
-------

The release run used the clean run's bank layout and its hand-off text
views, both linked read-only into the build folder (``build/rme_bank`` and
``build/handoff``)::

    signoff run signoff/rme_bank.toml --release -j 4 --out build/rel2

It ended ``SIGNOFF PASS rme_bank: 30 passed; not applicable: frozen,
antenna, levels, faults`` (run ``bank-release-2``), with the mutants and
coverage of ``rme_bank_tb`` alone::

    PASS  mutants      2 of 2 items passed, 683 s
    all: 93.333 % (at least 85), 28 of 30 caught
    control: 95 % (at least 70), 19 of 20 caught
    lines: 100 % (at least 90), 271 of 271 covered
    branches: 100 % (at least 90), 94 of 94 covered
    power: 27.07 mW on the run test=workload, mode func, corner SS

A first release run in the same folder without ``build/handoff``
(``build/rel1``) passed every check but ``rebuilt``, which found no
``build/handoff/sdc/rme_bank_func.sdc``. It took 17 minutes at four threads,
most of it in the mutant check.

.. list-table:: Release of the bank
   :header-rows: 1

   * - run
     - bench counted
     - mutants, all
     - mutants, control
     - lines, branches
     - verdict
   * - ``bank-release-1``
     - ``rme_tb``
     - 25 of 30
     - 17 of 20
     - 100%, 100%
     - FAIL (mutants)
   * - ``bank-release-2``
     - ``rme_bank_tb``
     - 28 of 30
     - 19 of 20
     - 100%, 100%
     - PASS

Not checked
-----------

The top was not run against the new bank power, so its total and its IR
drop with banks of 27.07 mW are not measured, and its recorded power in
``runs/signoff.csv`` (153.5 mW) still counts each bank at 25.29 mW. The workload was
compared with bank 0 of one ``rme_tb`` run (seed 1) only, at the RTL. The
release rests on the clean run's layout, which was not rebuilt here.
