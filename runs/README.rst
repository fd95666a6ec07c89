Runs
====

Each row is one run of the flow or of the testbench that decided something.
Slack is the worst setup (SS) and hold slack in picoseconds, TNS in
picoseconds. The records beside this file give the tools' lines, the cause
and the fix.

.. list-table:: Layout runs
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cell area (um2)
   * - ``synth-1``
     - bank / walk engine / top
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 6,039 / 4,760 / 3,233 (24,211 / 32,930 / 21,571 cells)
   * - ``place-1``
     - bank
     - placement, clock tree
     - 0 placed, +13.3 after the tree
     - 0
     - +15.0
     - 
     - 
     - 25,362 cells, 54.7% after the tree
   * - ``place-1``
     - walk engine
     - placement, clock tree
     - 0 placed, +2.9 after the tree
     - 0
     - +15.0
     - 
     - 
     - 36,061 cells, 56.3% after the tree
   * - ``top-place-1``
     - top, partitions as CTS-stage views
     - placement
     - -0.3
     - -0.3
     - +11.8 (FF)
     - 
     - 
     - 4,456 (25,283 own cells)
   * - ``grt-1``
     - bank
     - global route
     - +4.2
     - 0
     - 
     - 0
     - 
     - 
   * - ``grt-1``
     - walk engine
     - global route
     - +0.4
     - 0
     - 
     - 0
     - 
     - 
   * - ``grt-1``
     - top
     - global route
     - 
     - 
     - 
     - 0
     - 
     - 
   * - ``route-2``
     - bank
     - final (GDS), RTL of this freeze, ``-nofsm``
     - +34.0 (flow), +121.0 (sign-off)
     - 0
     - +12.3 (flow, FF), +10.1 (sign-off, FF)
     - 0
     - 0
     - 4,080 (28,226 cells, 55.1%)
   * - ``route-2``
     - walk engine
     - final (GDS), with ``eco-1``
     - +16.0 (flow), +16.0 (sign-off)
     - 0
     - +13.8 (flow, FF), +13.8 (sign-off, FF)
     - 0
     - 0
     - 5,693 (40,486 cells, 60.3%)
   * - ``top-cts-a``, ``top-cts-b``
     - top
     - clock tree, failed (RSZ-0060)
     - 
     - 
     - -126.1, then -35.3
     - 
     - 
     - 
   * - ``top-route-2``
     - top, partitions as routed views
     - final (GDS, partitions merged)
     - +49.7 (flow, SS), +49.3 (sign-off)
     - 0
     - -0.9 (flow, FF; 2 host inputs), -1.5 (sign-off, FF)
     - 0
     - 0
     - 5,447 own (35,320 own cells)
   * - ``route-3``
     - walk engine, 77.76 um outline
     - final (GDS), ECO with setup swaps
     - -7.3 before the setup swaps (flow and ``walk-signoff-5``), +9.9
       (sign-off)
     - 0
     - +16.8 (flow, FF), +16.4 (sign-off, FF)
     - 0
     - 0
     - 5,775 (41,314 cells, 55.9%)
   * - ``top-route-3``
     - top, partitions as routed views
     - final (GDS), port buffers at the pins, before the buffer ECO
     - +23.3 (flow, global route)
     - 0
     - +19.5 (flow, FF, global route)
     - 0
     - 0
     - 
   * - ``walk-trial-grt``
     - walk engine, new straps and fan-out trees (scratch)
     - global route
     - +4.4 (flow, SS)
     - 0
     - 
     - 0
     - 
     - 
   * - ``bank-trial-grt``
     - bank, new straps and fan-out trees (scratch)
     - global route
     - +38.2 (flow, SS)
     - 0
     - 
     - 0
     - 
     - 
   * - ``top-place-a`` to ``top-place-e``
     - top, stage regions, previous partition views (scratch)
     - placement
     - -140, -505, then -51.4 with the data registers alone (SS, placement
       parasitics, ideal clocks)
     - -21,000, -114,400, then -6,449
     - +2.5 to +3.8
     - 
     - 
     - 
   * - ``clean-1``
     - bank, clean run (``clean_run.rst``)
     - final (GDS)
     - +71.1 (flow, SS), +127.2 (sign-off)
     - 0
     - +12.4 (flow, FF), +13.1 (sign-off, FF)
     - 0
     - 0
     - 4,089
   * - ``clean-1``
     - walk engine, clean run
     - final (GDS)
     - +8.5 (sign-off; the flow's -15.8 is the free ``scan_en`` input)
     - 0
     - +13.6 (flow, FF), +14.8 (sign-off, FF)
     - 0
     - 0
     - 5,752
   * - ``clean-1``
     - top, clean run
     - final (GDS, partitions merged)
     - +34.7 (flow, SS), +24.3 (sign-off)
     - 0
     - -7.4 (flow and sign-off, FF)
     - 0
     - 0
     - 5,545 own
   * - ``top-route-4``
     - top, from placement with the hold ECO and 35% slew margin
     - final (GDS)
     - +15.9 (flow, SS)
     - 0
     - +4.6 (flow, FF)
     - 0
     - 
     - 
   * - ``flat-1``
     - all levels, flat
     - final netlists and SPEF
     - +16.0 (func SS)
     - 0
     - +3.0 (func FF)
     - 
     - 
     - 
   * - ``top-eco-1``
     - top, release candidate 2's routed database with the clock chain ECO (``clock_routing.rst``)
     - final (GDS)
     - +32.4 (flow, SS)
     - 0
     - +3.6 (flow, FF)
     - 0
     - 0
     - 
   * - ``top-a``
     - top from the clock tree, trunks on M4 to M7 at double spacing
     - final (GDS)
     - +29.2 (flow, SS)
     - 0
     - +5.4 (flow, FF)
     - 0
     - 0
     - 
   * - ``top-b``
     - top from the clock tree, trunks on M6 and M7 at double spacing
     - final (GDS)
     - +30.6 (flow, SS)
     - 0
     - -2.1 (flow, FF)
     - 0
     - 0
     - 
   * - ``top-c``
     - as ``top-b``, the clock estimated at its extracted R and C
     - final (GDS)
     - +41.5 (flow, SS)
     - 0
     - +3.4 (flow, FF)
     - 0
     - 0
     - 

``place-1`` and ``top-place-1`` were read in OpenROAD sessions on the
placed and clock-tree databases, after the flow's repair, at the commits
that added the partition flow (2bf6bb0) and the top flow (d4a17fd).
``grt-1`` is the stock global-route report and the router's overflow table
(``5_1_grt.log``) on the RTL of commit 491f6f7. Top-level slack at
placement rests on abstracts written from the partitions' clock-tree
databases.

``route-2``, ``top-route-2`` and ``flat-1`` are the builds of the RTL freeze,
from synthesis with ``-nofsm`` (``rtl_compare.rst``). The flow's figures are
the final report's corner lines (both corners in one session for the
partitions, one corner a session for the top, ``make top-report``), and the
sign-off figures come from the runs below. ``flat-1`` is ``make
flat-timing`` on the three final netlists with each level's extracted
parasitics. All slacks here use the kit's typical-only SRAM views and are
therefore estimates.

.. list-table:: Sign-off runs
   :header-rows: 1

   * - run
     - level
     - verdict
     - what failed or stays open
   * - ``walk-signoff-0``
     - walk engine, previous build
     - FAIL
     - rtl, structure, ir, slack, electrical, mutants (``partition_signoff_1.rst``)
   * - ``bank-signoff-1``
     - bank, ``route-2`` before the ECO stage
     - FAIL
     - mutants (22 of 30), record
   * - ``walk-signoff-1``
     - walk engine, ``route-2`` before the ECO stage
     - FAIL
     - electrical (FF slew), ir (0.815%), and the testbench, which was
       being edited during the run
   * - ``bank-signoff-3``
     - bank, final
     - OPEN
     - mutants 25 of 30
   * - ``walk-signoff-4``
     - walk engine, final
     - OPEN
     - mutants 23 of 30, ir 0.815% (VDD), slew 0.3217 ns at FF on 4 pins
   * - ``top-signoff-1``
     - top, ``top-route-2`` before its ECO stage
     - FAIL (stopped before drc)
     - lvs (a VDD-VSS short from same-named via cells in the GDS merge),
       electrical (57 slew pins at SS, 0.454 ns), slack (hold -1.5 ps at
       FF), macros (walk engine LEF), clocks (one clock pin at 80.3 ps)
   * - ``top-signoff-2``
     - top, final, with its ECO stage and the renamed via cells
     - FAIL
     - electrical (24 slew pins at SS, 0.411 ns), slack (hold -1.5 ps at
       FF on 5 host inputs), macros (walk engine LEF), clocks (80.3 ps).
       LVS and DRC passed, setup +49.3 ps, IR 1.00%. These rows were added
       to ``signoff/pending`` after the run started, and
       ``signoff run signoff/rme.toml --only electrical,slack,macros,clocks``
       on the same database then read all four as OPEN.

   * - ``bank-signoff-6``
     - bank, final (ECO stage run again, no change), with ``rme_bank_tb``
     - PASS
     - nothing (mutants 28 of 30 and 19 of 20, 25 of 30 by ``rme_tb``
       alone)
   * - ``walk-signoff-5``
     - walk engine, ``route-3`` before the setup swaps, timing,
       electrical and IR only
     - FAIL
     - setup -7.3 ps at SS, slew (``scan_en``), IR VSS 0.912%
   * - ``walk-signoff-6``
     - walk engine, ``route-3`` final, with ``rme_walk_tb``
     - OPEN
     - IR VSS 0.912%, slew 0.3481 ns on the far loads of ``scan_en``.
       Setup +9.9 ps, mutants 26 of 30 and 16 of 20.
   * - ``top-signoff-3``
     - top, ``top-route-3`` final
     - FAIL
     - electrical OPEN (4 slew pins at SS, 0.3367 ns). Hold, clock slew and
       the walk engine's LEF passed, and their pending rows failed as stale
       and were removed. Levels failed because the bank's GDS had been
       written again (same content apart from its date) after
       ``bank-signoff-6``.
   * - ``bank-signoff-7``
     - bank, the same database with that GDS
     - PASS
     - nothing
   * - ``top-signoff-4``
     - top, ``top-route-3`` final, the same database as ``top-signoff-3``
     - OPEN
     - electrical (4 slew pins at SS, 0.3367 ns) and levels (the walk
       engine's run is OPEN). Setup +47.3 ps, hold +3.2 ps at FF, clock
       slew 28.5 ps, IR 0.95%, LVS and DRC passed, power 156.3 mW.

   * - ``bank-signoff-8``
     - bank, clean run (``clean_run.rst``)
     - PASS
     - setup +127.2 ps, hold +13.1 ps at FF, IR 0.749% / 0.387%
   * - ``walk-signoff-7``
     - walk engine, clean run
     - PASS
     - setup +8.5 ps, hold +14.8 ps, IR 0.459% / 0.684%, slew 0.3013 ns
   * - ``top-signoff-5``
     - top, clean run
     - FAIL
     - hold -7.4 ps at FF (5 endpoints), slew 0.3331 ns (6 pins at SS),
       clock slew 65.6 ps at one register. Setup +24.3 ps, IR 0.863%.
   * - ``top-signoff-6``
     - top rebuilt from placement on commit 5aa7071 (``clean_run.rst``)
     - FAIL
     - hold -4.2 ps at FF on one ``clk_lite`` to ``clk`` path, clock slew
       65.2 ps at one register. Slews, IR, DRC, LVS and levels passed.
   * - ``top-signoff-7``
     - top rebuilt from the clock tree with the flow of commit 03e9b29, with the
       crossings repaired at one corner and the pin stage's clock chain
       (``top_cts_hold.rst``, ``reset_pin_clock.rst``)
     - FAIL
     - record only (cell area and wire length moved from
       ``top-signoff-5``'s figures). Setup +33.5 ps, hold +3.6 ps at FF,
       clock slew 26.5 ps, slew 0.2778 ns, IR 0.863%, DRC and LVS passed.
   * - ``bank-release-1``, ``walk-release-1``
     - partitions, clean run, ``--release``
     - FAIL
     - mutants by ``rme_tb`` alone, 25 and 24 of 30. The other checks
       passed.
   * - ``bank-bench-1``, ``bank-bench-2``
     - bank RTL with ``rme_bank_tb`` as its bench and ``rme_tb`` as extra
       bench, ``--only lock,design,bench,coverage,mutants``
       (``bank_bench.rst``)
     - PARTIAL
     - nothing; mutants 28 of 30 and 19 of 20, by ``rme_bank_tb`` alone 26
       then 28 of 30 and 19 of 20
   * - ``bank-power-1``, ``bank-power-2``
     - bank, clean run's layout, power on ``rme_bank_tb +test=workload``
     - PARTIAL, FAIL
     - power 27.07 mW, IR 0.787% / 0.387%; gatesim failed on the
       workload's port count before the reset, passing 16 of 16 in
       ``bank-gatesim-1`` after the fix
   * - ``bank-release-2``
     - bank, clean run's layout and hand-off views, ``--release``, mutants
       and coverage by ``rme_bank_tb`` alone
     - PASS
     - nothing; mutants 28 of 30 and 19 of 20, lines and branches 100%
   * - ``bank-signoff-9``, ``walk-signoff-8``, ``top-signoff-8``
     - every level, the release run: ``make signoff`` from an empty build
       folder on commit 213a50c, release candidate 2 (``release_candidate_2.rst``)
     - PASS, PASS, PASS
     - nothing. Setup +127.2, +8.5 and +33.5 ps, hold at FF +13.1, +14.8
       and +3.6 ps
   * - ``own-5``
     - our own checks in the same run
     - FAIL
     - clock report: 53.7 ps between the walk engine's and the top's port
       registers at SS, against 50 ps. Scan shift, reset, flat timing and
       layout figures pass
   * - ``bank-release-3``, ``walk-release-2``, ``top-release-2``
     - ``--release`` on the release run's databases
     - PASS, PASS, PASS
     - mutants and coverage by each level's own testbench: bank 28 and 19, walk engine 26 and 16, top 26 and 19
   * - ``top-signoff-9``
     - top of ``top-eco-1`` (``clock_routing.rst``)
     - PASS
     - nothing. Setup +33.1 ps, hold at FF +3.6 ps. Our clock report on
       the same layout: 37.9 ps at SS, 32.7 ps at FF at most
   * - ``own-6``
     - our own checks on ``top-c`` with release candidate 2's partitions
     - PASS
     - nothing. Flat timing func SS +8.6 ps setup, func FF +3.4 ps hold;
       clock report 33.9 ps at SS, 28.8 ps at FF at most
   * - ``top-signoff-10``
     - top of ``top-c``, the flow of commit a838a31 (scripts differing in comments only)
     - PASS
     - nothing. Setup +42.0 ps, hold at FF +3.4 ps (the delay line), clock
       slew 29.9 ps at TT, port skew 13.1 ps, IR 0.911% / 0.792%, power
       160.2 mW, DRC and LVS passed
   * - ``bank-signoff-10``, ``walk-signoff-9``, ``top-signoff-11``
     - every level, the release run: ``make signoff`` from an empty build
       folder on commit c9637ad, release 1.0 (``release_1.0.rst``)
     - PASS, PASS, PASS
     - nothing. Setup +127.2, +8.5 and +41.9 ps, hold at FF +13.1, +14.8
       and +3.4 ps
   * - ``own-7``
     - our own checks in the same run
     - PASS
     - nothing. Flat timing func SS +8.6 ps setup, func FF +3.4 ps hold;
       clock report 33.9 ps at SS, 28.8 ps at FF at most; scan shift
       through all four chains; reset; layout figures
   * - ``bank-release-4``, ``walk-release-3``, ``top-release-3``
     - ``--release`` on the release run's databases
     - PASS, PASS, PASS
     - nothing; record compared. Mutants and coverage by each level's own testbench: bank 28 and 19, walk engine 26 and 16, top 26 and 19
   * - ``bank-signoff-11``, ``walk-signoff-10``, ``top-signoff-12``
     - every level, the release run: ``make signoff`` from an empty build
       folder on commit bce83f2, release 1.0.1 (``release_1.0.1.rst``)
     - PASS, PASS, PASS
     - nothing. Every figure equals release 1.0's: setup +127.2, +8.5 and
       +41.9 ps, hold at FF +13.1, +14.8 and +3.4 ps
   * - ``own-8``
     - our own checks in the same run
     - PASS
     - nothing, and the figures of ``own-7``
   * - ``bank-release-5``, ``walk-release-4``, ``top-release-4``
     - ``--release`` on the release run's databases
     - PASS, PASS, PASS
     - nothing; record compared, equal to release 1.0's
   * - ``bank-signoff-12``, ``walk-signoff-11``, ``top-signoff-13``
     - every level, the first clean run of release 1.1: ``make signoff``
       from an empty build folder on commit 2165b08
       (``release_1.1_run_1.rst``)
     - PASS, PASS, FAIL
     - clock slew at TT 64.0 ps against 60 ps at one ``clk_lite`` register
       of the top, 65.6 um from its leaf (fixed in commit 07ccf5b). The
       partitions equal release 1.0.1. Top setup +33.2 ps, hold at FF
       +3.6 ps
   * - ``own-9``
     - our own checks in the same run
     - PASS
     - nothing. Eight chains of 232 to 6,332 stages at their expected
       lengths; flat timing func SS +8.6 ps setup, func FF +6.5 ps hold;
       clock report 29.7 ps at SS, 24.9 ps at FF at most
   * - ``bank-release-6``, ``walk-release-5``
     - ``--release`` on the same run's partitions
     - PASS, PASS
     - nothing; record compared, equal to release 1.0.1's
   * - ``bank-signoff-13``, ``walk-signoff-12``, ``top-signoff-14``
     - every level, the release run of release 1.1: ``make signoff`` from
       an empty build folder on commit b15f4b7 (``release_1.1.rst``)
     - PASS, PASS, PASS
     - nothing. The partitions equal release 1.0.1. Top setup +30.7 ps at
       SS, hold +3.0 ps at FF, clock slew 29.2 ps at TT, port skew 18.3 ps,
       power 161.5 mW
   * - ``own-10``
     - our own checks in the same run
     - PASS
     - nothing. Eight chains at their expected lengths (4,811 x4, 6,332,
       3,805 x2, 232); flat timing func SS +8.6 ps setup, func FF +7.3 ps
       hold; clock report 28.7 ps at SS, 23.7 ps at FF at most
   * - ``bank-release-7``, ``walk-release-6``, ``top-release-5``
     - ``--release`` on the same run's databases
     - PASS, PASS, PASS
     - nothing; record compared. Mutants and coverage by each level's own
       testbench as in release 1.0
   * - ``port-hold-1``
     - ``flow/rme/port_hold.tcl`` (``make top-port-hold``) on the release
       run's final top with sign-off's FF SPEF
     - report
     - worst hold at FF from the ``host_req_``, ``media_``, ``dram_`` and
       ``ctl_`` inputs +3.0, +24.3, +14.8 and +27.2 ps, to the outputs
       +45.7 ps; the worst of all equals ``top-signoff-14``'s +3.0 ps
   * - ``reset-x-1``
     - ``make reset-x reset-x-selftest`` with the reset check that asserts
       every valid, ready and interrupt output at its reset level from the
       fourth ``clk`` edge of ``rst_n`` and the first ``clk_lite`` edge of
       ``ctl_aresetn``, on release 1.1's RTL
     - PASS
     - nothing. Every output at 0 from those edges in all four reset
       cases; the self-test's four spoiled inputs fail, the two late
       resets on that assertion alone (with the earlier check they pass)
   * - ``bank-equiv-1``
     - ``make bank-equiv`` on commit 7b040b5: release 1.1's bank against the
       bank whose free pending-table entry holds its fields
     - PASS
     - nothing. k-induction of depth 3 from power-up through ``rst_n``,
       184 s; the self-test's late wait mask is refused
   * - ``bank-trial-1``
     - ``rme_bank`` of release 1.2, clock gates sized for arrival alone,
       BUFx2 hold repair (``bank_trial_1.2.rst``)
     - FAIL (``clocks``, ``record``)
     - clock slew 86.7 ps at TT at 16 gated registers behind an ``ICGx1``;
       gate sizing bounded to 60 ps of slew at SS. Power 20.97 mW
   * - ``bank-trial-2``
     - the same with the slew bound and the kit's hold cells, commit
       965a6ce
     - FAIL (``record`` only)
     - the figures moved from release 1.1's record as intended: 20.92 mW,
       753 hold cells, 3,437 um2, setup +31.6 ps, hold +13.0 ps
   * - ``walk-trial-1``
     - ``rme_walk`` of release 1.2 with the flow of the bank's second
       trial (``walk_trial_1.2.rst``)
     - FAIL (``electrical``, ``record``)
     - slew 322.5 ps at two clock gates' ``SE`` pins against 320 ps; clones
       now take ``SE`` from their registers' ``scan_en`` net. Power
       22.26 mW, 1,525 hold cells, setup +8.4 ps, hold +12.7 ps
   * - ``bank-trial-3``
     - ``rme_bank`` on its 135.216 um outline, commit 8648753
       (``partitions_1.2.rst``)
     - FAIL (``record`` only)
     - 54.0% utilization, 20.88 mW, 768 hold cells, 3,431 um2, setup
       +39.3 ps, hold +13.1 ps
   * - ``walk-trial-2``
     - ``rme_walk`` on its 168.912 x 58.32 um outline
     - FAIL (``equiv``), sign-off stopped
     - 330 registers and 29 regfile inputs differ from synthesis: the scan
       restitch moved a buffer that also fed three loads of the chain's old
       last flop. Fixed in 74b0257, with a guard that stops the flow
   * - ``walk-trial-3``
     - the same, built again from the tree with the fix
     - FAIL (``record`` only)
     - 55.4% utilization, 21.88 mW, 1,801 hold cells, 4,864 um2, setup
       +17.4 ps, hold +10.7 ps
   * - ``top-cts-trial-1`` to ``-4``
     - the top's tree stage again on release 1.1's placed top
       (``top_clock_1.2.rst``)
     - tree stage
     - hold cells 8,681 to 2,030, leaf-balancing chain buffers 139 to 35;
       trial 2 (a repeater ahead of a far ``clk_lite`` leaf) and trial 3
       (far ``clk`` leaves moved) were set aside
   * - ``top-trial-1``
     - ``rme`` of release 1.2 on ``walk-trial-2``'s views, flow only
     - final stage, not signed off
     - hold cells 2,072 at the tree and 2,355 after global route; the
       flow's final estimate setup +20.3 ps at SS, hold +8.6 ps at FF
   * - ``top-trial-2``
     - ``rme`` of release 1.2 on ``bank-trial-3`` and ``walk-trial-3``
       (``top_trial_1.2.rst``)
     - FAIL (``clocks``, ``rebuilt``, ``levels``, ``record``)
     - clock slew 67.6 ps at TT at 12 ``clk_lite`` registers, the north
       pins moved with the wider walk engine; both fixed in the flow and not
       routed. 129.35 mW, 2,314 hold cells, setup +13.8 ps, hold +7.7 ps
   * - ``own-11``
     - our own checks on ``top-trial-2`` and its partitions
     - PASS
     - eight chains at their lengths, reset, flat timing func SS +6.1 ps
       setup and func FF +7.7 ps hold, clock report 38.8 ps at SS and
       33.5 ps at FF at most, layout figures
   * - ``top-trial-3``
     - the top again with the north pins from the committed pin order file
       and the ``clk_lite`` fixes, through global route
     - global route
     - pin order files equal to the committed ones, no overflow, setup
       +15.9 ps and hold +11.9 ps at global route; 200 leaf-balancing
       chain buffers, the tree's halves 15 to 25 ps apart
   * - ``bank-signoff-14``, ``walk-signoff-13``
     - release 1.2's partitions, built from an empty folder
       (``release_1.2.rst``)
     - SIGNOFF PASS, 29 checks each
     - bank 20.86 mW, setup +42.1 ps, hold +4.4 ps, 53.8%; walk engine
       21.88 mW, +15.2 ps, +11.3 ps, 55.9%
   * - ``top-signoff-15``
     - release 1.2's top on them
     - SIGNOFF PASS, 30 checks, ``levels`` included
     - 129.46 mW, setup +15.7 ps, hold +12.4 ps, 1,683 hold cells, mutants 26 of 30 after the resolved reads of ``handback_places.txt`` (25 before)
   * - ``bank-release-8``, ``walk-release-7``, ``top-release-6``
     - ``signoff run --release`` on the same databases
     - PASS at every level (30, 30 and 31 checks)
     - with the record compared
   * - ``own-12``
     - our own checks on release 1.2
     - FAIL (clock report, clock slew)
     - scan shift, reset, layout figures pass; flat timing func SS setup +15.6 ps, FF hold +2.6 ps; boundary into ``u_bank0`` 67.0 ps at SS; eight partition tree pins at 61.5 to 66.0 ps at TT

The console lines of ``bank-signoff-7``, ``walk-signoff-6`` and
``top-signoff-4`` are in ``signoff_rme_bank.txt``, ``signoff_rme_walk.txt`` and
``signoff_rme.txt``. Our own checks ran on the second-pass layouts as ``own-3``
(``own_checks.rst``) and on the clean run's layouts as ``own-4``
(``clean_run.rst``).

.. list-table:: Testbench runs (the runs that gave the first three rows are
   not recorded)
   :header-rows: 1

   * - run
     - result
   * - ``signoff run signoff/rme.toml --only lock,design,bench``
     - 13 of 13 items, 64.0 GB/s on hits, latency 8 cycles in each run
   * - the same at ``rme_bank`` and ``rme_walk`` (the top bench, with the
       partition as the design), before each partition named its own
       testbench
     - 13 of 13 items
   * - the same at ``rme_walk``, whose bench is now ``rme_walk_tb`` (nine
       runs, ``walk_bench.rst``)
     - 12 of 12 items
   * - ``w10``: the same with the runs ``resets`` and ``unfence`` (eleven
       runs, ``walk_bench.rst``), and ``w9``, its gatesim
     - 14 of 14 items, and 22 of 22 on both netlists after two failing
       runs that the bench caused (``w6``, ``w7``). Mutants and coverage as
       before, with and without ``rme_tb`` (``w11`` to ``w14``)
   * - coverage at each level
     - bank 100% of lines and branches, walk engine and top above 90%
   * - mutants at each level, before the clean run
     - top 27 of 30 and 19 of 20. Bank 28 and 19 and walk engine 26 and 16
       with the partition testbenches, 25 and 23 over all modules by
       ``rme_tb`` alone (the last ``rme_tb`` runs in ``mutants.rst``).
       Walk engine 26 and 16 by ``rme_walk_tb`` alone (run ``a3``,
       ``walk_bench.rst``)
   * - ``dr-bench-1``, ``dr-cover-1``: the top's testbench, coverage and
       mutants with the fence cases of DR-26 and DR-27
     - 13 of 13 items. Coverage 99.5% and 98.7%, mutants 26 of 30 and 19 of
       20 (``dr_26_27.rst``)

Records
-------

- ``depth_11.rst``: the pending-table depth kept at 16.
- ``busy_page.rst``: the drain that lets a walk on a busy page finish.
- ``fence_lift.rst``: admission closed while a bank is fenced, so the fence
  lifts once DRAM answers.
- ``dr_26_27.rst``: fence cases at a 16-cycle DRAM and with the free-frame
  list empty.
- ``mutants.rst``: surviving mutants at every level and the tests that
  answer them.
- ``walk_bench.rst``: ``rme_walk_tb`` as the walk engine's own bench, its
  workload against the top's, its power, and its runs of resets and of a
  refused unfence.
- ``rtl_compare.rst``: state registers kept in their RTL encoding, so that
  the final netlist compares with the RTL.
- ``partition_signoff_1.rst``: the first complete sign-off of the walk
  engine, and the fixes for IR drop, slack and slews.
- ``partition_eco.rst``: the ECO stage on the routed partitions.
- ``top_cts_hold.rst``: hold repair after the top's clock tree, and hold
  between ``clk`` and ``clk_lite`` repaired at one corner, with every
  crossing's slack in ``cross_clock/``.
- ``delay_line_leaves.rst``: why the delay line's last stage saw its two
  clock leaves 85 ps apart at FF.
- ``reset_pin_clock.rst``: a clock chain for the reset's pin stage.
- ``own_checks.rst``: our own checks on the final layouts.
- ``second_pass.rst``: the taller walk engine, the top's port buffers,
  clock fixes and buffer ECO, and what each changed.
- ``walk_ir.rst``: straps on both sides of each macro's centre, and IR
  sources where the top's via stacks land.
- ``fanout_trees.rst``: buffer trees of ``scan_en`` and the reset built
  by location after global placement.
- ``top_stages.rst``: the entry and exit stages' data registers at the
  ends of the request band, and repeaters on long nets.
- ``clock_insertion.rst``: the top's tree balanced against the partitions'
  measured register insertion delay.
- ``ci_time.rst``: CI's steps side by side.
- ``clean_run.rst``: the first ``make signoff`` from a clean checkout.
- ``release_candidate_1.rst``: the release runs on the first clean run,
  not signed off.
- ``release_candidate_2.rst``: the record of release candidate 2 on commit
  213a50c, not signed off on the clock report.
- ``release_1.0.rst``: the record of release 1.0 on commit c9637ad,
  signed off at every level with every own check.
- ``release_1.0.1.rst``: the record of release 1.0.1 on commit bce83f2,
  the hand-off SDC comparison fixed and every layout equal to release 1.0.
- ``release_1.1_run_1.rst``: the first clean run of release 1.1 on commit
  2165b08, not signed off on the top's clock slew, with the cause and fix.
- ``release_1.1.rst``: the record of release 1.1 on commit b15f4b7, eight
  scan chains, signed off at every level with every own check.
- ``clock_routing.rst``: the top's clock routes, the estimate that balances
  them, and the partitions' clock chains set on the routed top.
- ``bank_bench.rst``: ``rme_bank_tb`` as the bank's sign-off bench, its
  workload against the top's at ``u_bank0``, and the bank's power on it.
- ``clock_slew_1.2.rst``: the clock slew at every tree pin at TT, and the
  walk engine's branch nets split after the tree.
- ``merge_path_1.2.rst``: a ``MERGE`` request started or refused at once,
  a merge's frame counted once against a push, ``scan_en`` free in the shift
  constraints, and the reset check from a running state.
- ``merge_unsplit_1.2.rst``: a merge that finds its page mapped but not
  split hands the page back to the miss queue, so context 11 never waits
  for a frame; the cases of both forms on the old and new RTL.
- ``release_1.2.rst``: the record of release 1.2, its build, sign-off and
  release runs, figures against release 1.1, our own checks and what they
  leave open.

Pictures
--------

- ``img/release_1.0/``: the release run's routed top, its clock routes, and
  the routed bank and walk engine.
- ``img/release_1.1_run_1/``: the routed top and its clock routes from the
  first clean run of release 1.1.
- ``img/release_1.1/``: the routed top and its clock routes from the release
  run of release 1.1 (the partitions' pictures are those of release 1.0).
- ``img/release_1.2/``: the routed top, bank and walk engine of release
  1.2 (``rme_routed.png``, ``rme_bank_routed.png``, ``rme_walk_routed.png``),
  beside the trials' pictures.
- ``img/rme_final.png``: the top after routing, clean run.
- ``img/rme_floorplan.png``: the top's partitions and their straps, clean run.
- ``img/rme_bank_routed.png``, ``img/rme_walk_routed.png``: the partitions
  after routing, M2 to M5 (the walk engine at 77.76 um).
- ``img/rme_place.png``: the top after global route of the previous build.
- ``img/rme_bank_grt.png``, ``img/rme_walk_grt.png``: the partitions after
  global route of the previous build.
