Release 1.0
===========

Release 1.0 is commit c9637ad. One ``make -j3 -k signoff PARTITION_THREADS=7
TOP_THREADS=7`` ran on it from a fresh clone and an empty build folder,
starting at 19:08 UTC on 2026-12-26. It was not stopped or restarted.
Beside it, only the release runs wrote into its build folder, each into
its own output folder under ``build/release/``. It built every level
from synthesis to GDS, ran ``signoff run`` at each level with ``--record``,
and then our own checks. The release runs and ``make handoff`` followed on
its databases. Every level gives SIGNOFF PASS in
the clean run and at release, and every own check passes, so release 1.0
is signed off.

.. list-table::
   :header-rows: 1

   * - step
     - run
     - result
   * - ``make -j3 -k signoff`` from an empty build folder
     - ``bank-signoff-10``, ``walk-signoff-9``, ``top-signoff-11``, ``own-7``
     - SIGNOFF PASS at every level, and every own check passes: scan
       shift, the four-state reset, flat timing at SS and FF in both modes,
       the clock report (33.9 ps at SS and 28.8 ps at FF at worst, against
       50 ps) and the layout figures. ``make`` exited 0
   * - ``signoff run --release``
     - ``bank-release-4``, ``walk-release-3``, ``top-release-3``
     - PASS at every level, with the record compared (27, 40 and 19
       items). The bank's took 10 minutes, the walk engine's 23 and the
       top's 57
   * - ``make handoff``
     - from the release run's final databases
     - 42 views and ``MANIFEST``, 637 MB, each with its sha256, in 3.4
       minutes. The resolved SDC, port budgets and pin orders equal the
       committed ones in ``handoff/``

The run took 214 minutes to the end of our own checks (19:08 to 22:43
UTC) and exited 0. The partitions' release runs ran beside the top's build
once their sign-off runs had ended, and the top's release run beside our
own checks. Pictures, leaf tables and the stage reports of this record
were made from the build's databases by scripts that write outside it. CI (``.ci/run``) on a fresh clone of the same commit, pinned to
3 of the 15 cores with ``taskset`` and an empty ``HOME``, passed 9 of 9
steps in 2,943 s beside the partitions' build, and on the record's first
commit b629f48 with all 15 cores in 996 s. Each level's figures went to
``runs/signoff.csv``, and the release runs compared their figures with it.

Against release candidate 2
---------------------------

The partitions' scripts have not changed since release candidate 2, and at
the same thread counts their builds repeat it: the routed pictures of
``rme_bank`` and ``rme_walk`` are byte for byte those of release candidate
2, and every sign-off figure (synthesis cells, slack, slew, port skew, IR
drop, power) equals ``bank-signoff-9`` and ``walk-signoff-8`` to the
printed digit.

The top repeats ``top-c`` of ``clock_routing.rst``, which was rebuilt from
the clock tree on release candidate 2's placement. So the flow change left
the top's placement as it was; the clock is ideal until the tree is built.
What was compared:

- the routed layout picture, drawn from the final DEF, is byte for byte
  that of ``top-c`` (``img/clock_routing/rme_routed_top_c.png``), and the
  clock route picture that of ``img/clock_routing/rme_clock_top_c.png``;
- hold buffers by stage, 8,845 after the tree, 4 on the ``clk_lite``
  crossings, 421 after global route and no swap in the routed hold ECO
  (9,270), as in ``top-c``;
- global-route wirelength 743,252 um with no overflow, routed violations 0;
- the register leaf tables at placement, global route and final (here on
  sign-off's SPEF, in ``top-c`` on the flow's extraction), and the clock
  report at every boundary, equal ``top-c``'s to the printed digit;
- ``top-signoff-11`` gives the figures of ``top-signoff-10``: setup at SS
  +42.0 ps (+41.9 ps to the ``host_req_ready`` output), hold at FF +3.4 ps, clock slew 29.9 ps at TT, port skew
  13.1 ps at SS, IR 0.911% and 0.792%, power 160.2 mW.

Against release candidate 2 the top moved as ``clock_routing.rst`` gives for
``top-c``: setup at SS from +33.5 to +42.0 ps, hold at FF from +3.6 to
+3.4 ps, port skew at SS from 26.8 to 13.1 ps, clock slew at TT from 26.5 to
29.9 ps, power from 161.6 to 160.2 mW, hold buffers from 9,807 to 9,270, and
the worst boundary in the clock report from 53.7 to 33.9 ps at SS. The walk
engine's testbench has two more runs than in release candidate 2
(``+test=resets`` and ``+test=unfence``, ``walk_bench.rst``), so its bench
check counts 14 items and its gatesim 22.

Verdicts
--------

.. list-table:: Verdicts by check in the sign-off runs (items passed)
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

N/A is the command's own verdict: the configuration freezes nothing, the kit
has no antenna rules, a partition has no levels below it and no fault list,
and ``--record`` writes figures instead of comparing them. The release runs
repeat every check, compare the record, and count each level's own
testbench alone (``rme_bank_tb``, ``rme_walk_tb`` and ``rme_tb``).

.. list-table:: Mutants and coverage by each level's own testbench, release runs
   :header-rows: 1

   * - level
     - mutants, all
     - mutants, control
     - lines
     - branches
   * - ``rme_bank`` (``rme_bank_tb``)
     - 28 of 30
     - 19 of 20
     - 100%
     - 100%
   * - ``rme_walk`` (``rme_walk_tb``)
     - 26 of 30
     - 16 of 20
     - 99.2%
     - 98.1%
   * - ``rme`` (``rme_tb``)
     - 26 of 30 (one more set aside by the command)
     - 19 of 20
     - 99.5%
     - 98.7%

The figures equal release candidate 2's.

Worst paths
-----------

From the sign-off runs, in the functional mode, at SS and FF. The shift mode's worst hold paths are the same as the functional ones at
every level, and its setup paths have more than 3.7 ns to spare. Output
rows are the worst register-to-port paths, which sign-off lists apart.

.. list-table::
   :header-rows: 1

   * - level
     - check
     - slack
     - path
   * - ``rme_bank``
     - setup, SS
     - +131.4 ps
     - ``e3_line[1]`` to ``e4_map_bit``
   * - ``rme_bank``
     - setup, FF
     - +315.6 ps
     - ``scan_in`` to ``u_lru.lru[140]/SI``
   * - ``rme_bank``
     - hold, SS
     - +39.7 ps
     - ``up_entry[15]`` to ``up_entry_q[15]``
   * - ``rme_bank``
     - hold, FF
     - +13.1 ps
     - ``up_entry[15]`` to ``up_entry_q[15]``
   * - ``rme_bank``
     - output setup, SS
     - +127.2 ps
     - ``u_table.g_entry[5].u_entry.forward_map[34]`` to ``scan_out`` (output)
   * - ``rme_bank``
     - output hold, FF
     - +39.8 ps
     - ``rs_seq[3]`` to ``rs_seq[3]`` (output)
   * - ``rme_walk``
     - setup, SS
     - +8.5 ps
     - ``g_ctx[10].u_ctx.batch`` to ``up_count[1]``
   * - ``rme_walk``
     - setup, FF
     - +261.7 ps
     - ``dram_rid[3]`` to ``r_id[3]``
   * - ``rme_walk``
     - hold, SS
     - +43.4 ps
     - ``cfg_l1_base[24]`` to ``l1_base[24]``
   * - ``rme_walk``
     - hold, FF
     - +14.8 ps
     - ``g_ctx[11].u_ctx.tail[4]`` to ``g_ctx[11].u_ctx.tail[3]/SI``
   * - ``rme_walk``
     - output setup, SS
     - +79.7 ps
     - ``dram_araddr[35]`` to ``dram_araddr[35]`` (output)
   * - ``rme_walk``
     - output hold, FF
     - +42.4 ps
     - ``cpl_addr[34]`` to ``cpl_addr[34]`` (output)
   * - ``rme``
     - setup, SS
     - +42.0 ps
     - ``media_merge_ready`` to ``u_merge_queue.entry_data[160]``
   * - ``rme``
     - setup, FF
     - +222.0 ps
     - ``media_merge_ready`` to ``u_merge_queue.head_data[53]``
   * - ``rme``
     - hold, SS
     - +26.7 ps
     - ``u_control.write_fail_held`` to ``u_control.irq_status[0]``
   * - ``rme``
     - hold, FF
     - +3.4 ps
     - ``u_delay_line.data_chain[3240]`` to ``u_delay_line.out_data[280]``
   * - ``rme``
     - output setup, SS
     - +41.9 ps
     - ``u_admission.host_req_ready`` to ``host_req_ready`` (output)
   * - ``rme``
     - output hold, FF
     - +46.3 ps
     - ``u_exit.media_req_data[47]`` to ``media_req_data[47]`` (output)

Flat timing across the levels (``own-7``, with the flow's extraction of
every level) gives func SS setup +8.6 ps (inside the walk engine) and hold
+26.7 ps, func FF setup +214.1 ps and hold +3.4 ps (the top's delay line),
and passes in the shift mode at SS and FF. No endpoint is unconstrained
besides the five that the SDC cuts (each bank's ``u_lru.lru[140]/SI`` and
one in the walk engine's chain).

Clock
-----

Every boundary stands within the 50 ps bar at both corners. The worst is
33.9 ps at SS and 28.8 ps at FF, from the top's ``u_crossbar.up_wseq[19]``
to bank 2's ``up_wseq_q[3]``, as the final stage printed it. The routed
ECO's clock step (``eco_clock.tcl``) read every boundary under its 40 ps bar
and changed nothing.

.. list-table:: Port registers across each partition boundary, from the
   clock report on the final layout (``own-7``), SS / FF (ps)
   :header-rows: 1

   * - boundary
     - ports, paired
     - inside mean less outside mean
     - worst pair
     - early / late figure at SS
   * - ``top`` to ``u_bank0``
     - 215, 213
     - 17.7 / 12.3
     - 26.7 / 20.3
     - 0.9 / 26.7
   * - ``u_bank0`` to ``top``
     - 62, 60
     - 18.7 / 15.3
     - 26.5 / 22.8
     - 0.0 / 26.5
   * - ``top`` to ``u_bank1``
     - 215, 213
     - 18.2 / 10.7
     - 28.2 / 19.6
     - 0.0 / 28.2
   * - ``u_bank1`` to ``top``
     - 62, 60
     - 17.1 / 11.0
     - 25.2 / 18.8
     - 0.0 / 25.2
   * - ``top`` to ``u_bank2``
     - 215, 212
     - 23.3 / 19.4
     - 33.9 / 28.8
     - 0.0 / 33.9
   * - ``u_bank2`` to ``top``
     - 62, 60
     - 16.6 / 16.1
     - 24.5 / 23.5
     - 0.0 / 24.5
   * - ``top`` to ``u_bank3``
     - 215, 213
     - 12.0 / 12.1
     - 31.7 / 25.6
     - 8.4 / 31.7
   * - ``u_bank3`` to ``top``
     - 62, 60
     - 12.8 / 12.8
     - 25.7 / 20.6
     - 0.0 / 25.7
   * - ``top`` to ``u_walk``
     - 489, 211
     - -4.8 / -1.9
     - 22.9 / 18.6
     - 22.9 / 16.4
   * - ``u_walk`` to ``top``
     - 862, 441
     - 1.3 / -1.8
     - 24.3 / 18.7
     - 21.0 / 24.3

The clock report's other figures (``own-7``): insertion from the ``clk``
port to the 33,187 register clock pins 419.1 to 463.3 ps at SS (mean
447.3 ps), and to the 230 ``clk_lite`` registers 453.8 to 480.4 ps. The
top's own registers on ``clk`` spread 32.7 ps at SS and 26.3 ps at FF.
Clock slew at register and macro clock pins: top 34.3 ps at SS and 28.3 ps
at FF, bank 25.9 and 21.9 ps, walk engine 43.3 and 33.1 ps (a register
file's clock pin).

.. list-table:: Register leaves of the top (ps), ``make clock-leaves``'s
   script on the release run's databases; final parasitics are sign-off's
   SPEF. The east centre is x from 240 to 320 um and y above 120 um.
   :header-rows: 1

   * - stage, corner
     - leaves
     - mean
     - west half
     - east half
     - east centre (40 leaves)
     - more than 15 ps off the mean
   * - placement estimate, SS
     - 326
     - 460.8
     - 462.6
     - 458.2
     - 463.2
     - 1
   * - global-route estimate, SS
     - 326
     - 482.4
     - 485.1
     - 478.7
     - 485.8
     - 1
   * - final, SS
     - 326
     - 433.7
     - 434.0
     - 433.5
     - 441.4
     - 1
   * - placement estimate, FF
     - 326
     - 302.7
     - 304.3
     - 300.4
     - 304.2
     - 1
   * - global-route estimate, FF
     - 326
     - 309.6
     - 311.8
     - 306.5
     - 312.1
     - 2
   * - final, FF
     - 326
     - 278.8
     - 279.1
     - 278.4
     - 284.3
     - 0

The partitions still come out of routing later against the top's mean than
the tree stage set them. The flow's stage report (``flow/rme/report.tcl``,
one corner a session) gives each partition's registers against the mean of
the top's registers on ``clk``:

.. list-table:: Partition registers less the top's register mean (ps)
   :header-rows: 1

   * - partition
     - tree, SS
     - final, SS
     - later by, SS
     - tree, FF
     - final, FF
     - later by, FF
   * - ``u_bank0``
     - +5.1
     - +21.8
     - 16.7
     - +1.9
     - +15.4
     - 13.5
   * - ``u_bank1``
     - +9.1
     - +20.9
     - 11.8
     - +1.1
     - +11.5
     - 10.4
   * - ``u_bank2``
     - +6.6
     - +19.5
     - 12.9
     - +5.2
     - +16.1
     - 10.9
   * - ``u_bank3``
     - -0.6
     - +15.4
     - 16.0
     - -0.9
     - +12.6
     - 13.5
   * - ``u_walk``
     - -7.6
     - +2.9
     - 10.5
     - -10.8
     - -1.0
     - 9.8

So the clean run measures 10.5 to 16.7 ps at SS and 9.8 to 13.5 ps at FF,
the figures of ``top-c``. Its cause was not traced in this release; the
tree stage reads the partitions' clock pins on the placement estimate and
their insertion from their timing views, and the final figures use the
routed top's extraction (the stage report reads the flow's
``6_final.spef``).

Hold buffers by stage at the top: 8,845 after the clock tree, 4 on the
``clk_lite`` crossings, 421 after global route, and no swap in the routed
hold ECO, 9,270 in all (9,807 in release candidate 2). The partitions:
bank 4,016 after the tree and 117 after global route, walk engine 5,566
and 132.

Other figures
-------------

From the sign-off runs unless named.

.. list-table::
   :header-rows: 1

   * - figure
     - ``rme_bank``
     - ``rme_walk``
     - ``rme``
   * - clock slew at TT
     - 22.5 ps
     - 25.0 ps
     - 29.9 ps
   * - port skew at SS (``clk``)
     - 5.2 ps
     - 15.5 ps
     - 13.1 ps (``clk_lite`` 21.3 ps, against 100 ps)
   * - mean clock arrival at the port registers, SS / TT / FF
     - 191.7 / 146.7 / 121.7 ps
     - 185.2 / 143.7 / 121.8 ps
     - ``clk`` 436.0 / 336.7 / 281.3 ps, ``clk_lite`` 459.1 / 348.5 / 286.9 ps
   * - slew, worst pin
     - 0.2880 ns (FF)
     - 0.3013 ns (FF)
     - 0.2578 ns (SS)
   * - IR drop, VDD and VSS
     - 0.787% and 0.387%
     - 0.459% and 0.684%
     - 0.911% and 0.792%
   * - power at SS on the level's workload
     - 27.07 mW (``rme_bank_tb``)
     - 27.68 mW (``rme_walk_tb``)
     - 160.2 mW, each partition at its own run's figure
   * - cells at synthesis (sign-off ``size``'s record)
     - 24,412
     - 33,936
     - 20,988
   * - cells, buffers and ties aside (sign-off ``size``)
     - 22,223
     - 30,415
     - 20,029
   * - SLVT share (``make layout-figures``)
     - 0.2%
     - 1.8%
     - 0%
   * - utilization (``make layout-figures``)
     - 55.1%
     - 55.7%
     - 60.0% of the core, partitions included (stage report at the final stage)
   * - widest plain channel (``make layout-figures``)
     - 2.38 um
     - 0.00 um
     - 8.16 um, beside the walk engine
   * - scan chains (``make scan-shift``)
     - one chain of 4,809 flip-flops
     - one chain of 6,330 flip-flops
     - 33,172 on ``clk`` and 230 on ``clk_lite``

The four-state reset simulation (``make reset-x``, ``own-7``) finds all 17
control outputs known after every reset, and ``host_req_ready`` high 262
cycles after ``rst_n`` (260 when ``ctl_aresetn`` ends later). The top's
testbench measured 64.0 GB/s on hits and a latency of 8 cycles in every
run and every bank (sign-off ``goals``: latency spread 0 cycles).

Layout
------

Pictures from the release run's final databases.

.. image:: img/release_1.0/rme_routed.png
   :width: 100%

The top with its wires: the four banks, the walk engine on the north edge
and the request band between the bank rows.

.. image:: img/release_1.0/rme_clock.png
   :width: 100%

The top's clock routes alone (``flow/rme/report.tcl`` at the final stage):
trunks on M6 and M7, leaves on M2 and M3, and the partitions' clock chains.

.. image:: img/release_1.0/rme_bank_routed.png
   :width: 49%

.. image:: img/release_1.0/rme_walk_routed.png
   :width: 49%

The bank and the walk engine with their wires, M2 to M5.

Seen for a later release
------------------------

Measured in the release run, for the jobs after release 1.0:

- Hold buffers at the top: 9,270 (8,845 after the tree, 4 on the
  crossings, 421 after global route), against 7,837 flip-flops of its own
  and one clock gate (7,606 in chain 0, 230 in chain 1 and the divider's
  phase register outside the chains). That is 1.18 hold buffers for each
  of the top's flip-flops.
- Scan chains: chain 0 has 33,172 flip-flops (the four banks' 4,809 each,
  the walk engine's 6,330 and the top's 7,606 on ``clk``), and chain 1 has
  230 on ``clk_lite``. Chain 0 sets the shift time; one simulation run of
  ``make scan-shift`` takes 133,532 cycles.
- The slot south of the request band between the lower banks, x from
  158.6 to 321.4 um and y from 0.27 to 88.83 um, is 162.8 x 88.6 um
  (14,417 um2), and 1,595 of the top's cells (263.5 um2, 1.8% of it) stand
  in it (counted on ``6_final.odb`` by cell centre, fill, taps and decap
  aside). Up to the walk engine's south edge at y 156.73 um, the band
  included, the column holds 14,005 cells (2,116.8 um2 of 25,470 um2).
- The top's worst hold endpoint at FF has 3.4 ps of margin,
  ``u_delay_line.out_data[280]``, as in ``top-c``.
- The partitions come out of routing 9.8 to 16.7 ps later against the
  top's mean than the tree stage set them (table above), not traced.

Hand-off manifest
-----------------

The views lie in ``build/handoff/`` (42 files and ``MANIFEST``, 637 MB),
built by ``make handoff`` in 3.4 minutes from the release run's databases.
The resolved SDC, port budgets and pin orders equal the copies committed in
``handoff/``. Against release candidate 2's manifest, the budgets, pin
orders, SDC, LEF views, every partition's Liberty views, insertion tables
and netlists, and the top's netlist without scan have the same sha256. The
top's Liberty views, final netlist, SPEF and GDS differ, since its clock
tree and routing changed (``clock_routing.rst``). The partitions' SPEF and
GDS differ as files only: each carries the date it was written (the SPEF's
``*DATE`` line), while their layouts repeat release candidate 2's, as
their pictures and sign-off figures show.
``MANIFEST`` as ``make handoff`` wrote it:

.. code-block:: text

   # Generated by make handoff from the final databases
   file                                     view                                     level     corner/mode sha256
   budgets/rme_bank.csv                     port budgets                             rme_bank  func shift  cc420a880b9a03d2798f338f24c3b81e677e2d41ca34a1a967d6aa94824a5261
   budgets/rme_walk.csv                     port budgets                             rme_walk  func shift  a86d99e36db20f55257cb04e97ce1e60fad18751a4537446d431081fc33a8568
   gds/rme.gds                              GDS, partitions merged                   rme       -           adf0e82964b050562cb64fb2ef13067270e869420efb8bcd319f0e429a9067a6
   gds/rme_bank.gds                         GDS                                      rme_bank  -           72b58df9c96b84736c3160ad2ac7b09b0580cc971017f70f24fc1ffe241947f0
   gds/rme_walk.gds                         GDS                                      rme_walk  -           6c7989cb69296716270a05b200dd988ea84d0efebd61f1d976532ad5ab77fb97
   lef/rme.lef                              LEF abstract                             rme       -           871b56d1be00bcfd556c577f0ed04da969bcb9ee28894bee15057ac6481b015a
   lef/rme_bank.lef                         LEF abstract                             rme_bank  -           4adbcf825f2b6f0aa03eec57861fa4aa08416eb2144e42b1a4cf89d820b15d47
   lef/rme_walk.lef                         LEF abstract                             rme_walk  -           7da6b96ffe863d793884f5e8d8d47507d9350fdf1ad31a9224ed0291f971ea5e
   lib/rme_bank_fast.lib                    Liberty                                  rme_bank  FF          428681d58ec03cf030df81d9f8a9a1f34ea2a66925be060c2637ae319d30ecd4
   lib/rme_bank_fast_insertion.txt          register clock arrival against clk slew  rme_bank  FF          390750ee3c77154b38b118f6f4b90bddb032a6d124e76dba381ad57f144fb71b
   lib/rme_bank_slow.lib                    Liberty                                  rme_bank  SS          c973ba1ab64afe1e65f0a22c4ef97d37cbfceac1823154fa69d54f107e6b7b90
   lib/rme_bank_slow_insertion.txt          register clock arrival against clk slew  rme_bank  SS          f050c95468b33ae0b884417cd1d1fb0b748bbcb92bc4efc7c91120134b84a268
   lib/rme_bank_typical.lib                 Liberty                                  rme_bank  TT          bf7310b3b5f9aff6c0f614d5530f6f70e6d7c7dd7f8320ebdd72224afa7b9c85
   lib/rme_bank_typical_insertion.txt       register clock arrival against clk slew  rme_bank  TT          df6f14976b6c82e1cb72d7f38a03c758233df5020d5bce18ae04c8d7746051dc
   lib/rme_fast.lib                         Liberty                                  rme       FF          1ab13af2c7bdd829cf1ee792e53e9fc4e1eb54e6392e117215dfd01c2138cd67
   lib/rme_slow.lib                         Liberty                                  rme       SS          44c1c518df95a7698f4574efe3480cad76eaf4d89fa8acfe252d70ee27bf5e2d
   lib/rme_typical.lib                      Liberty                                  rme       TT          5aaf823916c813bdaabe9b9a9951fecedee24460b308e7a2645cb54585d52629
   lib/rme_walk_fast.lib                    Liberty                                  rme_walk  FF          98d998cb84bba27f63194daf2f6694c7be845b91dded5d8623a056bc5eadbd98
   lib/rme_walk_fast_insertion.txt          register clock arrival against clk slew  rme_walk  FF          2590e0dad03748ba9a61941774769827e81483140d89d7fb27ac3fa5255fafe8
   lib/rme_walk_slow.lib                    Liberty                                  rme_walk  SS          238934b4fc471d26e9dd7a61033b9e2ae31c48143e1a14fc06bf6cc14e25eaa6
   lib/rme_walk_slow_insertion.txt          register clock arrival against clk slew  rme_walk  SS          584a4fa5e54d06d108881a546ef64dad315fd6fbe85d5901731d68254b9439e6
   lib/rme_walk_typical.lib                 Liberty                                  rme_walk  TT          7837904328f57cd1d8f27d3f6479cc09dcab513011e071d34febeebfdb57429a
   lib/rme_walk_typical_insertion.txt       register clock arrival against clk slew  rme_walk  TT          2a6e417873790416bd5e4100e1013ba94c94bc9c6da767ce6f2675b7589433d5
   netlist/rme.v                            netlist with scan (final)                rme       -           7e6e044da2f5ebe9fe10d3bd1e32532fbfb1c03abbef5bee34b6c8160c5ad84c
   netlist/rme_bank.v                       netlist with scan (final)                rme_bank  -           2c25ab6b064f7c99a2a21565f9a0b64c9f4d18228e63eeb9a2eb2e8669112954
   netlist/rme_bank_noscan.v                netlist without scan (synthesis)         rme_bank  -           7d90e23e9a8cee1ff35462bfdd6e78dc1130c48725f72618c05ff197d3a48d65
   netlist/rme_noscan.v                     netlist without scan (synthesis)         rme       -           f2fc7893e349264209ae9f30821001983af799e64f6da98027c6401ff87eb751
   netlist/rme_walk.v                       netlist with scan (final)                rme_walk  -           60e8fd0f56d2311208a8669630686e8956431a452bcf689b6750411ff49b9e47
   netlist/rme_walk_noscan.v                netlist without scan (synthesis)         rme_walk  -           e43aaa789e07c854a0331ef3b1d5421f871cbcd988de8cdae537bad2a1b02e2d
   pin_order/host_link_controller.pins      pin order, west edge                     rme       -           b371322146c4e50fb69c06737ce5a49d10aec8a068bdd78f3498555e2bc5c574
   pin_order/media_front_end.pins           pin order, east edge                     rme       -           56a137abece0c77cf8bc8f3b036accbafaff80f957d75b96693b68824b487b30
   pin_order/north_edge.pins                pin order, north edge                    rme       -           6e87e64abf4cf49aa5aff02b02341b15adaf33f9cf3a42eda6ccecf487054099
   pin_order/south_edge.pins                pin order, south edge                    rme       -           66e9e44e09d86395df3529cacd115a197144a8fcb7d83a2e3b66d0c8d3471737
   sdc/rme_bank_func.sdc                    SDC, resolved                            rme_bank  func        0142d92da9989aa618c7dc36667cda096891ada6d0d9574be6e098c7caf1da2c
   sdc/rme_bank_shift.sdc                   SDC, resolved                            rme_bank  shift       d9b102117435288b1eba36f7e418d252fcc2c0cdc1c99fc81e5dd48ab1a078fa
   sdc/rme_func.sdc                         SDC, resolved                            rme       func        b0995de307cb036dde22c314934823d8e861c1f88f294b929abbc5792b0f31ca
   sdc/rme_shift.sdc                        SDC, resolved                            rme       shift       2ecd7f8cf66b66d0f3a48c8a141898469506811d574fe5a30be9c56084e35fcb
   sdc/rme_walk_func.sdc                    SDC, resolved                            rme_walk  func        ab6b5a39bd897ea451457bd36e44132c96c63d6633d6ddf264c4dde1313f4892
   sdc/rme_walk_shift.sdc                   SDC, resolved                            rme_walk  shift       d425ba066a71e1dc0e0432efb77a86da671b72ac84325df79b52ce95d0279124
   spef/rme.spef                            SPEF (one RC set for every corner)       rme       SS TT FF    47e9f80c1d28fe0db829c190ea72885d766ec3d47267aa6735ca4f5b900b8c4e
   spef/rme_bank.spef                       SPEF (one RC set for every corner)       rme_bank  SS TT FF    9218f45d72d59b30bdb951082981fc2e93d14dbcde0db073aa0b4125da7d8314
   spef/rme_walk.spef                       SPEF (one RC set for every corner)       rme_walk  SS TT FF    5c8fabb5a3bb5ff7a9edaf5646b8523d87041af1efe7264129fc4b055e514688
