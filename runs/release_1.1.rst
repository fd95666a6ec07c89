Release 1.1
===========

Release 1.1 is commit b15f4b7. It changes the top's test interface: eight
scan chains in place of two, each with its own ``scan_in`` and ``scan_out``
pin. Chains 0 to 3 are the banks' own chains, chain 4 the walk engine's,
chains 5 and 6 the top's ``clk`` flip-flops split by location, and chain 7
its ``clk_lite`` flip-flops. Every chain enters through a head register and
leaves through a tail register of the top, and every ``scan_out`` is 0 in
function mode after each reset (DR-29). The longest chain falls from 33,172
stages to 6,332. The RTL change is commit 1f0fac2. Commit 07ccf5b keeps the
top's ``clk_lite`` registers within reach of their clock leaf, the fix for
the miss of the first clean run (``release_1.1_run_1.rst``), and b15f4b7
adds that run's record. The partitions' RTL, scripts and settings are those
of release 1.0.1 (commit bce83f2).

One ``make -j3 -k signoff PARTITION_THREADS=7 TOP_THREADS=7`` ran on
b15f4b7 from a fresh clone and an empty build folder, starting at 16:01:42
UTC on 2026-12-27. It was not stopped or restarted, and besides it only the
release runs wrote into its build folder, each into its own output folder
under ``build/release/``. It built every level from synthesis to GDS, ran
``signoff run`` at each level with ``--record``, and then our own checks.
The release runs and ``make handoff`` followed on its databases. Every
level gives SIGNOFF PASS in the clean run and at release, every own check
passes, and the partitions' views equal release 1.0.1's, so release 1.1 is
signed off.

Runs
----

.. list-table::
   :header-rows: 1

   * - step
     - run
     - result
   * - ``make -j3 -k signoff PARTITION_THREADS=7 TOP_THREADS=7`` from an
       empty build folder on b15f4b7; ``signoff run`` with 4 threads at each
       partition and 8 at the top
     - ``bank-signoff-13``, ``walk-signoff-12``, ``top-signoff-14``,
       ``own-10``
     - SIGNOFF PASS at every level, and every own check passes: scan shift
       through all eight chains at their expected lengths, the four-state
       reset with every ``scan_out`` known and 0, flat timing at SS and FF
       in both modes, the clock report (28.7 ps at SS and 23.7 ps at FF at
       worst, against 50 ps) and the layout figures. ``make`` exited 0
   * - ``signoff run --release``, each level once its sign-off had passed,
       4 threads at each partition and 14 at the top
     - ``bank-release-7``, ``walk-release-6``, ``top-release-5``
     - PASS at every level, with the record compared (27, 40 and 19 items).
       The bank's took 11 minutes, the walk engine's 21 and the top's 42
   * - ``make handoff``
     - from the release run's final databases
     - 42 views and ``MANIFEST``, 637 MB, each with its sha256, in 2.8
       minutes. The resolved SDC, port budgets and pin orders equal the
       committed ones in ``handoff/``

The run took 218 minutes to the end of our own checks (16:01:42 to 19:39
UTC) and exited 0. The bank's sign-off passed at 16:53, the walk engine's
at 17:30 and the top's at 19:27. The partitions' release runs ran beside
the top's build, and the top's beside our own checks, once its sign-off had
written the record. Pictures, leaf tables and the stage reports of this
record were made from the build's databases by scripts that write outside
it. Each level's figures went to ``runs/signoff.csv``; the partitions'
rows are unchanged, and the top's are this run's. The release runs
compared their figures with it.

The first attempt took 310 minutes on the same machine with the same
command; this run's stages took less time throughout (the bank's
sign-off passed 52 minutes after the start against 73), while the
partitions' layouts and the top's placement are the same. Why was not
measured.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - commit
     - result
     - record
   * - 1
     - 2165b08
     - SIGNOFF PASS at both partitions, SIGNOFF FAIL at the top on clock
       slew at TT, 64.0 ps against 60 ps at ``u_control.w_data[29]``, a
       ``clk_lite`` register 65.6 um from its leaf buffer
     - ``release_1.1_run_1.rst``
   * - 2
     - b15f4b7, with the fix 07ccf5b
     - SIGNOFF PASS at every level, every own check passing, release runs passing
     - this record

The fix acts after placement, so the second attempt's top has the first
attempt's placement (``3_place.odb`` has the same sha256) and differs from
the clock tree stage on. Its tree stage gives what the fix gave on the
development build from the same placement: the register hangs on ``clkbuf_leaf_11_clk_lite``,
11.6 um away, and no register of the top stands more than 48.9 um from its
leaf (``scan_head_q[2]``). The stage log reports one stranded ``clk_lite``
register moved to a nearer leaf (``FLW-0948``) and none of them given a
chain of its own (``FLW-0942``), beside two stranded ``clk`` registers moved
and one given a chain, as in the first attempt.

Partitions against release 1.0.1
--------------------------------

The partitions repeat release 1.0.1, and so release 1.0:

- the LEF abstracts, the Liberty views at SS, TT and FF, the clock
  insertion tables, the final netlists, DEF and databases of ``rme_bank``
  and ``rme_walk`` have release 1.0.1's sha256, and so have their databases
  after synthesis, floorplan, placement, the tree, global route and
  routing;
- the GDS files are equal once the dates in their library and structure
  headers are blanked, and the SPEF files differ only in their ``*DATE``
  line;
- the routed pictures of both partitions, drawn from the final DEF by the
  same script, are byte for byte the files in ``img/release_1.0/``;
- every figure and item of ``bank-signoff-13``, ``walk-signoff-12``,
  ``bank-release-7`` and ``walk-release-6`` equals that of release 1.0.1's
  runs (``bank-signoff-11``, ``walk-signoff-10``, ``bank-release-5``,
  ``walk-release-4``) and of the first attempt's, except
  ``rtl_simulation_s``, the simulator's run time.

Each file was compared with the release 1.0.1 build's and the first
attempt's by sha256 (the GDS with its dates blanked), and the sign-off
reports figure by figure and item by item.

The partitions' hand-off views (``make handoff`` on this run's databases)
equal release 1.0.1's: LEF, Liberty, insertion tables and netlists with
scan have the same sha256, the netlists without scan differ only in the
checkout path of their ``src`` attributes, the SPEF only in ``*DATE`` and
the GDS only in the dates of its headers.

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
     - pass (14)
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
     - pass (22)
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

The figures equal release 1.0's. The top's testbench has the scan run of
release 1.1 (``+test=scan``) besides release 1.0's runs, so its bench check
counts 14 items.

Worst paths
-----------

From the sign-off runs, in the functional mode, at SS and FF. The shift
mode's worst hold paths are the same as the functional ones at every level,
and its setup paths have more than 3.6 ns to spare. Output rows are the
worst register-to-port paths, which sign-off lists apart. The partitions'
rows are release 1.0's.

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
     - +30.7 ps
     - ``media_merge_ready`` to ``u_merge_queue.entry_data[244]``
   * - ``rme``
     - setup, FF
     - +215.2 ps
     - ``media_merge_ready`` to ``u_merge_queue.entry_data[219]``
   * - ``rme``
     - hold, SS
     - +20.3 ps
     - ``host_req_addr[27]`` to ``u_entry.e0_page[15]``
   * - ``rme``
     - hold, FF
     - +3.0 ps
     - ``host_req_addr[27]`` to ``u_entry.e0_page[15]``
   * - ``rme``
     - output setup, SS
     - +58.4 ps
     - ``u_completion_queue.head_data[82]`` to ``media_cpl_tag[8]`` (output)
   * - ``rme``
     - output hold, FF
     - +45.7 ps
     - ``scan_out[4]`` to ``scan_out[4]`` (output)

Flat timing across the levels (``own-10``, with the flow's extraction of
every level) gives func SS setup +8.6 ps (inside the walk engine) and hold
+26.9 ps, func FF setup +212.5 ps and hold +7.3 ps, and passes in the shift
mode at SS and FF (setup +7,429.1 and +7,612.5 ps, hold +26.9 and +7.3 ps).

Clock
-----

Every boundary stands within the 50 ps bar at both corners. The worst is
28.7 ps at SS and 23.7 ps at FF, from the top's ``u_crossbar.up_entry[3]``
to bank 0's ``up_entry_q[3]`` (release 1.0: 33.9 and 28.8 ps, to bank 2).
The routed ECO's clock step (``eco_clock.tcl``) read every boundary under
its 40 ps bar and changed nothing.

.. list-table:: Port registers across each partition boundary, from the
   clock report on the final layout (``own-10``), SS / FF (ps)
   :header-rows: 1

   * - boundary
     - ports, paired
     - inside mean less outside mean
     - worst pair
     - early / late figure at SS
   * - ``top`` to ``u_bank0``
     - 215, 213
     - 14.6 / 12.4
     - 28.7 / 23.7
     - 0.0 / 28.7
   * - ``u_bank0`` to ``top``
     - 62, 59
     - 10.1 / 8.3
     - 21.5 / 17.3
     - 2.8 / 21.5
   * - ``top`` to ``u_bank1``
     - 215, 213
     - 8.5 / 8.0
     - 17.8 / 15.5
     - 1.6 / 17.8
   * - ``u_bank1`` to ``top``
     - 62, 59
     - -0.2 / 0.5
     - 10.9 / 9.3
     - 10.7 / 10.9
   * - ``top`` to ``u_bank2``
     - 215, 213
     - 6.7 / 6.1
     - 18.6 / 17.2
     - 4.0 / 18.6
   * - ``u_bank2`` to ``top``
     - 62, 59
     - 1.6 / 2.1
     - 12.9 / 10.9
     - 8.6 / 12.9
   * - ``top`` to ``u_bank3``
     - 215, 213
     - 7.9 / 5.8
     - 18.4 / 15.1
     - 3.3 / 18.4
   * - ``u_bank3`` to ``top``
     - 62, 59
     - -2.2 / -1.2
     - 19.7 / 15.6
     - 19.7 / 9.2
   * - ``top`` to ``u_walk``
     - 489, 211
     - 1.9 / 5.0
     - 22.9 / 16.0
     - 9.6 / 22.9
   * - ``u_walk`` to ``top``
     - 862, 440
     - 2.4 / 2.7
     - 21.8 / 18.5
     - 15.9 / 21.8

The clock report's other figures (``own-10``): insertion from the ``clk``
port to the 33,217 register and macro clock pins 397.5 to 446.0 ps at SS
(mean 426.2 ps), and to the 232 ``clk_lite`` registers 423.1 to 453.9 ps.
The top's own registers on ``clk`` spread 37.8 ps at SS and 28.4 ps at FF.
Clock slew at register and macro clock pins: top 32.8 ps at SS and 28.2 ps
at FF (``scan_head_q[2]``, the head register of chain 2 at the south pins),
bank 25.9 and 21.9 ps, walk engine 43.3 and 33.1 ps (a register file's
clock pin). Sign-off reads the top's worst clock slew at TT at the same
pin, 29.2 ps, and ``u_control.w_data[29]``, the first attempt's miss, is
no longer the worst.

.. list-table:: Register leaves of the top (ps), ``make clock-leaves``'s
   script on the release run's databases; final parasitics are sign-off's
   SPEF. The east centre is x from 240 to 320 um and y above 120 um.
   :header-rows: 1

   * - stage, corner
     - leaves
     - mean
     - west half
     - east half
     - east centre
     - more than 15 ps off the mean
     - release 1.0, mean
   * - placement estimate, SS
     - 333
     - 439.1
     - 440.1
     - 437.6
     - 438.4 (33 leaves)
     - 2
     - 460.8
   * - global-route estimate, SS
     - 333
     - 461.8
     - 463.6
     - 459.2
     - 463.4
     - 4
     - 482.4
   * - final, SS
     - 333
     - 419.9
     - 421.8
     - 417.2
     - 421.2
     - 5
     - 433.7
   * - placement estimate, FF
     - 333
     - 284.8
     - 285.0
     - 284.4
     - 282.8
     - 0
     - 302.7
   * - global-route estimate, FF
     - 333
     - 295.1
     - 296.3
     - 293.3
     - 294.9
     - 1
     - 309.6
   * - final, FF
     - 333
     - 268.3
     - 269.5
     - 266.6
     - 268.1
     - 0
     - 278.8

The top's register leaves arrive 13.8 ps earlier at SS than in release 1.0
on the final layout, and the partitions' registers less the top's mean move
with them. The flow's stage report (``flow/rme/report.tcl``, one corner a
session, the flow's own extraction at the final stage) gives each
partition's registers against the mean of the top's registers on ``clk``:

.. list-table:: Partition registers less the top's register mean (ps)
   :header-rows: 1

   * - partition
     - tree, SS
     - final, SS
     - later by, SS
     - tree, FF
     - final, FF
     - later by, FF
     - release 1.0, final, SS / FF
   * - ``u_bank0``
     - +9.4
     - +14.2
     - 4.8
     - +8.4
     - +11.4
     - 3.0
     - +21.8 / +15.4
   * - ``u_bank1``
     - -3.6
     - +3.8
     - 7.4
     - -2.5
     - +3.4
     - 5.9
     - +20.9 / +11.5
   * - ``u_bank2``
     - +5.0
     - +5.7
     - 0.7
     - +5.1
     - +4.9
     - -0.2
     - +19.5 / +16.1
   * - ``u_bank3``
     - -3.6
     - +2.1
     - 5.7
     - -2.6
     - +1.8
     - 4.4
     - +15.4 / +12.6
   * - ``u_walk``
     - -3.7
     - +4.8
     - 8.5
     - -4.5
     - +3.1
     - 7.6
     - +2.9 / -1.0

The partitions still come out of routing later against the top's mean than
the tree stage set them, by -0.2 to 8.5 ps here against 9.8 to 16.7 ps in
release 1.0, and they end 1.8 to 14.2 ps after it. The tree stage reads the
partitions' clock pins on the placement estimate and their insertion from
their timing views; why routing moves them less in this release was not
traced.

Hold buffers by stage
---------------------

From each stage's repair lines (``RSZ-0032``), and the final count by the
instances named ``hold*`` in ``6_final.odb``.

.. list-table:: Hold buffers by stage
   :header-rows: 1

   * - stage
     - ``rme_bank``
     - ``rme_walk``
     - ``rme``, release 1.0
     - ``rme``, attempt 1
     - ``rme``, release 1.1
   * - after the clock tree
     - 4,016
     - 5,566
     - 8,845
     - 8,680
     - 8,679
   * - ``clk_lite`` crossings
     - 
     - 
     - 4
     - 2
     - 2
   * - after global route
     - 117
     - 132
     - 421
     - 653
     - 665
   * - routed hold ECO
     - 0
     - 0
     - 0
     - 0
     - 0
   * - final
     - 4,133
     - 5,698
     - 9,270
     - 9,335
     - 9,346

The partitions' counts are release 1.0's. The top needs 76 more than in
release 1.0 (0.8%). Counted on the tree stage's database, for each input
pin the hold buffers in series ahead of it (a buffer ahead of several pins
counts for each):

.. list-table:: The top's hold buffers after the tree, by the pin they end on
   :header-rows: 1

   * - end pin
     - release 1.0, buffers on pins
     - release 1.1, buffers on pins
   * - ``SI`` of a scan flip-flop
     - 4,742 on 4,443
     - 4,711 on 4,265
   * - ``D`` of a flip-flop
     - 1,874 on 719
     - 1,659 on 809
   * - ``D`` of a head register
     - (none)
     - 14 on 7
   * - input of a buffer or inverter (port and partition paths)
     - 2,722 on 1,217
     - 2,902 on 1,384
   * - input of another gate
     - 31 on 31
     - 48 on 48

After the tree the top needs 166 fewer buffers than in release 1.0. The
scan inputs need about the same: the chains of the top's ``clk`` registers
are stitched by the same column order, now in two halves. The rest moved
with the new placement, and the seven head registers take 14 buffers from
the ``scan_in`` ports. The fix changed one buffer against the first
attempt.

Global route adds 244 more buffers than in release 1.0. Followed from each
new buffer to the flip-flop it ends on (the same script on all three
builds' databases):

.. list-table:: Hold buffers added at global route, by the flip-flops they end on
   :header-rows: 1

   * - end
     - release 1.0
     - attempt 1
     - release 1.1
   * - ``D`` of the entry stage's registers, behind the west edge's input buffers
     - 4
     - 91
     - 96
   * - ``D`` of the update queue's registers, behind an ``AO21``
     - 50
     - 125
     - 131
   * - ``SI`` of a scan flip-flop
     - 200
     - 238
     - 237
   * - others
     - 167
     - 199
     - 201
   * - all
     - 421
     - 653
     - 665

Between the placement estimate and the global-route estimate the top's
register leaves move 10.3 ps later at FF (284.8 to 295.1 ps, mean of 333
leaves), where release 1.0's moved 6.9 ps (table under "Clock"). A later
capture clock needs more delay on the paths from the west edge's ports and
from the partitions, whose launch does not move with the top's tree. The
launch and capture clocks of each new endpoint were not traced one by one.

Scan chains
-----------

``make scan-shift`` (``own-10``) shifted a pattern through every chain of
the final netlists, twice, and measured each length. Every chain has its
expected count: for chains 0 to 4 the partition's chain as released plus
the head and tail registers, for chains 5 and 6 the stitching report's
3,803 flip-flops plus two, for chain 7 the 230 ``clk_lite`` flip-flops plus
two, in ``clk_lite`` stages. The longest chain is the walk engine's, 6,332 stages.

.. list-table:: Scan chains measured, ``own-10``
   :header-rows: 1

   * - chain
     - clock
     - stages
     - shift per pattern at 100 MHz
   * - 0 to 3 (``u_bank0`` to ``u_bank3``)
     - ``clk``
     - 4,811 each
     - 48.11 us
   * - 4 (``u_walk``)
     - ``clk``
     - 6,332
     - 63.32 us
   * - 5 (the top's ``clk`` flip-flops, west half)
     - ``clk``
     - 3,805
     - 38.05 us
   * - 6 (the top's ``clk`` flip-flops, east half)
     - ``clk``
     - 3,805
     - 38.05 us
   * - 7 (the top's ``clk_lite`` flip-flops)
     - ``clk_lite``
     - 232
     - 4.64 us (464 ``clk`` cycles)

Release 1.0's chain 0 had 33,172 stages, 331.7 us a pattern, and a
simulation run of the check took 133,532 cycles; here it takes 26,176.
The four-state reset simulation (``make reset-x``, ``own-10``) reads all 17
control outputs and all eight ``scan_out`` ports known after every reset,
every ``scan_out`` at 0, and ``host_req_ready`` high 262 cycles after
``rst_n`` (260 when ``ctl_aresetn`` ends later). That check asserted the
fourth ``clk`` edge of ``rst_n`` for the readies alone. Commit e5e7c82,
after this release, asserts it for every valid, ready and interrupt
output, and the first ``clk_lite`` edge for those that ``ctl_aresetn``
resets; it passes on this release's RTL, which it does not change, and its
self-test fails on an output reset one stage late in each domain (run
``reset-x-1``).

The top against release 1.0
---------------------------

Figures of ``top-signoff-14`` and ``own-10`` unless named, against
release 1.0 (``top-signoff-11``, ``own-7``) and the first attempt
(``top-signoff-13``, ``own-9``), whose top had the same placement.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - attempt 1
     - release 1.1
   * - setup at SS
     - +42.0 ps
     - +33.2 ps
     - +30.7 ps, ``media_merge_ready`` to ``u_merge_queue.entry_data[244]``
   * - hold at FF
     - +3.4 ps, ``u_delay_line.out_data[280]``
     - +3.6 ps
     - +3.0 ps, ``host_req_addr[27]`` to ``u_entry.e0_page[15]``
   * - worst partition boundary, clock report, SS and FF
     - 33.9 and 28.8 ps (top to ``u_bank2``)
     - 29.7 and 24.9 ps
     - 28.7 and 23.7 ps (top to ``u_bank0``)
   * - clock slew at TT, worst register
     - 29.9 ps
     - 64.0 ps (the miss)
     - 29.2 ps, ``scan_head_q[2]``
   * - port skew at SS, ``clk`` and ``clk_lite``
     - 13.1 and 21.3 ps
     - 18.0 and 29.0 ps
     - 18.3 and 22.8 ps
   * - power at SS on the workload
     - 160.2 mW
     - 161.5 mW
     - 161.5 mW
   * - the top's clock power in it
     - 8.46 mW
     - 
     - 9.80 mW
   * - hold buffers, final
     - 9,270
     - 9,335
     - 9,346
   * - cells at synthesis
     - 20,988
     - 21,032
     - 21,032
   * - routed wirelength
     - 680,981 um
     - 652,664 um
     - 652,904 um
   * - flat timing, func SS setup and hold
     - +8.6 and +26.7 ps
     - +8.6 and +26.2 ps
     - +8.6 and +26.9 ps
   * - flat timing, func FF setup and hold
     - +214.1 and +3.4 ps
     - +210.2 and +6.5 ps
     - +212.5 and +7.3 ps

Causes, read from the sign-off reports and the databases:

- **Setup at SS**, 11.3 ps less. The path is the one that bound release
  1.0, from ``media_merge_ready`` into the merge queue's entries, timed
  from the port's input delay of 400 ps after the clock at its reference
  register. On the sign-off report at SS, against release 1.0: the capture
  clock at ``u_merge_queue.entry_data[244]`` is 19.8 ps earlier (386.0
  against 405.8 ps), the reference clock 13.4 ps earlier (453.7 against
  467.1 ps), and the data path from the port 5.0 ps longer (447.7 against
  442.7 ps). So 6.4 ps comes from the capture leaf standing earlier against
  the reference than before, on the new tree, and 5.0 ps from the port's
  fan-out into the queue, buffered anew on the new placement. Against the
  first attempt, on the same placement, the capture clock is 6.7 ps earlier
  (there at ``entry_data[219]``) and the data path 3.7 ps shorter.
- **Hold at FF**, 0.4 ps less, on another endpoint. The worst hold
  endpoint is an entry register behind the west edge's input buffers, as in
  the first attempt, rather than the delay line; the leaves' move from the
  placement to the global-route estimate under "Hold buffers by stage"
  is why more of these paths needed repair.
- **Worst boundary**, 5.2 ps less at SS and 5.1 ps at FF. The top's leaves
  arrive 13.8 ps earlier at SS than in release 1.0, and routing moves the
  partitions less against them (table under "Clock"), so the banks end
  1.8 to 14.2 ps after the top's mean rather than 15.4 to 21.8 ps.
- **Port skew at SS on** ``clk``, 5.2 ps more, within the 50 ps bar. The
  worst port register is ``u_entry.e0_data[449]``, an entry stage data
  register at the west end of the band, 18.3 ps after the mean of the 1,916
  port registers. Not traced further.
- **Power**, 1.3 mW (0.8%) more, within the record's 2%. The top's clock
  power rose by 1.35 mW, and its sequential and combinational power moved
  by +0.09 and -0.15 mW. The tree stage hung 38 leaves again on chains of
  new buffers to balance their arrival (``FLW-0946``, 23 and 15) where
  release 1.0 hung 10 (7 and 3), and the top holds 139 such chain buffers
  (``clkbuf_leaf_*_clk_regs_clock_buffer_*``) against 26, taking 1.69 mW
  against 0.31 mW by sign-off's instance power. Why the tree needed more
  of them on this placement was not traced.
- **Hold buffers**, 76 more (0.8%), under "Hold buffers by stage".
- **Routed wirelength**, 4.1% less, as in the first attempt, whose
  placement this is. Not traced.

The bench's hit window at the top starts and ends 19 ns earlier than in
release 1.0 (2,815.5 to 6,823.5 ns against 2,834.5 to 6,842.5 ns, the same
length and 64.0 GB/s), in both attempts, so it comes with commit 1f0fac2,
which changed the top's RTL and its testbench; which of the two moved it
was not traced.

Other figures
-------------

From the sign-off runs unless named. The partitions' figures are release
1.0's.

.. list-table::
   :header-rows: 1

   * - figure
     - ``rme_bank``
     - ``rme_walk``
     - ``rme``
   * - clock slew at TT
     - 22.5 ps
     - 25.0 ps
     - 29.2 ps
   * - port skew at SS (``clk``)
     - 5.2 ps
     - 15.5 ps
     - 18.3 ps (``clk_lite`` 22.8 ps, against 100 ps)
   * - mean clock arrival at the port registers, SS / TT / FF
     - 191.7 / 146.7 / 121.7 ps
     - 185.2 / 143.7 / 121.8 ps
     - ``clk`` 422.1 / 324.8 / 270.8 ps, ``clk_lite`` 431.1 / 324.9 / 266.7 ps
   * - slew, worst pin
     - 0.2880 ns (FF)
     - 0.3013 ns (FF)
     - 0.2532 ns (SS)
   * - IR drop, VDD and VSS
     - 0.787% and 0.387%
     - 0.459% and 0.684%
     - 0.911% and 0.792%
   * - power at SS on the level's workload
     - 27.07 mW (``rme_bank_tb``)
     - 27.68 mW (``rme_walk_tb``)
     - 161.5 mW, each partition at its own run's figure
   * - cells at synthesis (sign-off ``size``'s record)
     - 24,412
     - 33,936
     - 21,032
   * - cells, buffers and ties aside (sign-off ``size``)
     - 22,223
     - 30,415
     - 20,062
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
     - eight chains through all levels, 232 to 6,332 stages

The top's testbench measured 64.0 GB/s on hits and a latency of 8 cycles in
every run and every bank (sign-off ``goals``: latency spread 0 cycles).
DRC ran 258 rules and LVS found no short and no open at the top.

Layout
------

Pictures from the release run's final databases.

.. image:: img/release_1.1/rme_routed.png
   :width: 100%

The top with its wires: the four banks, the walk engine on the north edge
and the request band between the bank rows.

.. image:: img/release_1.1/rme_clock.png
   :width: 100%

The top's clock routes alone (``flow/rme/report.tcl`` at the final stage,
SS): trunks on M6 and M7, leaves on M2 and M3, and the partitions' clock
chains. The route up the channel between the walk engine and bank 1 feeds
``clkbuf_leaf_11_clk_lite`` at (311.5, 237.6) um, under the north edge's
``ctl_`` pins, which now also clocks ``u_control.w_data[29]``.

.. image:: img/release_1.0/rme_bank_routed.png
   :width: 49%

.. image:: img/release_1.0/rme_walk_routed.png
   :width: 49%

The bank and the walk engine with their wires, M2 to M5. This run's
pictures are byte for byte these files of release 1.0, so they are not
committed again.

Power and area recovery, for a later release
--------------------------------------------

Measured in this run, not worked on:

.. list-table::
   :header-rows: 1

   * - figure
     - ``rme_bank``
     - ``rme_walk``
     - ``rme``
   * - hold buffers after the tree, after global route, final
     - 4,016, 117, 4,133
     - 5,566, 132, 5,698
     - 8,679 (and 2 on the crossings), 665, 9,346
   * - flip-flops
     - 4,809
     - 6,330
     - 7,854
   * - hold buffers per flip-flop
     - 0.86
     - 0.90
     - 1.19
   * - hold buffers' area, share of the level's cell area
     - 301 um2, 7.4%
     - 415 um2, 7.2%
     - 681 um2, 12.3%
   * - worst hold at FF after global route, the flow's timer
     - 20.0 ps
     - 20.0 ps
     - 19.9 ps
   * - worst hold at FF, sign-off on the routed layout
     - 13.1 ps
     - 14.8 ps
     - 3.0 ps
   * - of the 20 ps repair margin, taken by routing
     - 6.9 ps
     - 5.2 ps
     - 16.9 ps
   * - power at SS on the level's workload
     - 27.07 mW (``rme_bank_tb``)
     - 27.68 mW (``rme_walk_tb``)
     - 161.5 mW, each partition at its own run's figure; 25.5 mW of it the top's own cells

The flow repairs hold to a 20 ps margin over the 8 ps uncertainty at every
level, with ``scan_en`` free so that shift paths are repaired too. The
partitions end with 13 ps or more of hold slack and the top with 3.0 ps:
on the top most of the margin went in routing. The partitions' counts and
figures are release 1.0's, whose layouts these are; the top's are counted
on this run's ``6_final.odb`` (cells named ``hold*``, taps, fill and decap
aside). The top's clock power is 9.80 mW, of which 1.69 mW is the chains
that balance hung leaves (under "The top against release 1.0").

Hand-off manifest
-----------------

The views lie in ``build/handoff/`` (42 files and ``MANIFEST``, 637 MB),
built by ``make handoff`` in 2.8 minutes from the release run's databases.
The resolved SDC, port budgets and pin orders equal the copies committed in
``handoff/``. Against release 1.0.1's manifest, whose views equal release
1.0's but for the dates they carry:

- the same sha256: the port budgets, the west, east and north pin orders,
  the partitions' SDC, LEF views, Liberty views, insertion tables and
  netlists with scan;
- different, since release 1.1 changes the top's ports and layout: the
  south pin order (the eight ``scan_in`` and ``scan_out`` pins), the top's
  SDC in both modes (the new ports), its LEF, Liberty views, netlists with
  and without scan, SPEF and GDS;
- different as files only: the partitions' GDS, equal once the dates in
  their headers are blanked, their SPEF, which differ in the ``*DATE``
  line, and their netlists without scan, which differ in the checkout path
  of their ``src`` attributes.

``MANIFEST`` as ``make handoff`` wrote it:

.. code-block:: text

   # Generated by make handoff from the final databases
   file                                     view                                     level     corner/mode sha256
   budgets/rme_bank.csv                     port budgets                             rme_bank  func shift  cc420a880b9a03d2798f338f24c3b81e677e2d41ca34a1a967d6aa94824a5261
   budgets/rme_walk.csv                     port budgets                             rme_walk  func shift  a86d99e36db20f55257cb04e97ce1e60fad18751a4537446d431081fc33a8568
   gds/rme.gds                              GDS, partitions merged                   rme       -           733da6241f3dfbdba7c35983cb1df7336551454866bf9d94ee397ae9dcac9646
   gds/rme_bank.gds                         GDS                                      rme_bank  -           e4e8475df6d27f82b483665099b9a04915fae85d4df7e3b2e6f0360500d28518
   gds/rme_walk.gds                         GDS                                      rme_walk  -           a632b8079b3bf9f3b386cb1a9390161c5c2550f1cf1c8fb132cc23490e1320f8
   lef/rme.lef                              LEF abstract                             rme       -           500ad5e5c0d2c46de5908787fc01c7ae4f71646e0cf1d8623592b5cf1115f434
   lef/rme_bank.lef                         LEF abstract                             rme_bank  -           4adbcf825f2b6f0aa03eec57861fa4aa08416eb2144e42b1a4cf89d820b15d47
   lef/rme_walk.lef                         LEF abstract                             rme_walk  -           7da6b96ffe863d793884f5e8d8d47507d9350fdf1ad31a9224ed0291f971ea5e
   lib/rme_bank_fast.lib                    Liberty                                  rme_bank  FF          428681d58ec03cf030df81d9f8a9a1f34ea2a66925be060c2637ae319d30ecd4
   lib/rme_bank_fast_insertion.txt          register clock arrival against clk slew  rme_bank  FF          390750ee3c77154b38b118f6f4b90bddb032a6d124e76dba381ad57f144fb71b
   lib/rme_bank_slow.lib                    Liberty                                  rme_bank  SS          c973ba1ab64afe1e65f0a22c4ef97d37cbfceac1823154fa69d54f107e6b7b90
   lib/rme_bank_slow_insertion.txt          register clock arrival against clk slew  rme_bank  SS          f050c95468b33ae0b884417cd1d1fb0b748bbcb92bc4efc7c91120134b84a268
   lib/rme_bank_typical.lib                 Liberty                                  rme_bank  TT          bf7310b3b5f9aff6c0f614d5530f6f70e6d7c7dd7f8320ebdd72224afa7b9c85
   lib/rme_bank_typical_insertion.txt       register clock arrival against clk slew  rme_bank  TT          df6f14976b6c82e1cb72d7f38a03c758233df5020d5bce18ae04c8d7746051dc
   lib/rme_fast.lib                         Liberty                                  rme       FF          8a0c5cfac78624ba45a5e7ad6b42555a8bd4b2b22f4cf10157a9c904ab882389
   lib/rme_slow.lib                         Liberty                                  rme       SS          15c3bba7421241f85cca34746cae94a68103aa3394801a3ad969a33e337b3000
   lib/rme_typical.lib                      Liberty                                  rme       TT          1ab859a3507dd4d80d4dde023cb178a20a78412c8344fa8728bd7029ee313c7f
   lib/rme_walk_fast.lib                    Liberty                                  rme_walk  FF          98d998cb84bba27f63194daf2f6694c7be845b91dded5d8623a056bc5eadbd98
   lib/rme_walk_fast_insertion.txt          register clock arrival against clk slew  rme_walk  FF          2590e0dad03748ba9a61941774769827e81483140d89d7fb27ac3fa5255fafe8
   lib/rme_walk_slow.lib                    Liberty                                  rme_walk  SS          238934b4fc471d26e9dd7a61033b9e2ae31c48143e1a14fc06bf6cc14e25eaa6
   lib/rme_walk_slow_insertion.txt          register clock arrival against clk slew  rme_walk  SS          584a4fa5e54d06d108881a546ef64dad315fd6fbe85d5901731d68254b9439e6
   lib/rme_walk_typical.lib                 Liberty                                  rme_walk  TT          7837904328f57cd1d8f27d3f6479cc09dcab513011e071d34febeebfdb57429a
   lib/rme_walk_typical_insertion.txt       register clock arrival against clk slew  rme_walk  TT          2a6e417873790416bd5e4100e1013ba94c94bc9c6da767ce6f2675b7589433d5
   netlist/rme.v                            netlist with scan (final)                rme       -           3f8e71d93f7de0a057248c6be1c5538a84528a5d524c1027ec45bf209af10482
   netlist/rme_bank.v                       netlist with scan (final)                rme_bank  -           2c25ab6b064f7c99a2a21565f9a0b64c9f4d18228e63eeb9a2eb2e8669112954
   netlist/rme_bank_noscan.v                netlist without scan (synthesis)         rme_bank  -           e40c20659eed212d947cc2d63f0ebd8411f0cfb2e2e644a5b356471dd80cd22f
   netlist/rme_noscan.v                     netlist without scan (synthesis)         rme       -           fedb30e2ebd4bc56c1e67d3a70e2ed53a43aaa4973a8ee4796ccf5c0d05a6d0d
   netlist/rme_walk.v                       netlist with scan (final)                rme_walk  -           60e8fd0f56d2311208a8669630686e8956431a452bcf689b6750411ff49b9e47
   netlist/rme_walk_noscan.v                netlist without scan (synthesis)         rme_walk  -           80f924ddc17d3af9cd7f0377a9dc3db438f5ade6142a3254811efb3fbe11770f
   pin_order/host_link_controller.pins      pin order, west edge                     rme       -           b371322146c4e50fb69c06737ce5a49d10aec8a068bdd78f3498555e2bc5c574
   pin_order/media_front_end.pins           pin order, east edge                     rme       -           56a137abece0c77cf8bc8f3b036accbafaff80f957d75b96693b68824b487b30
   pin_order/north_edge.pins                pin order, north edge                    rme       -           6e87e64abf4cf49aa5aff02b02341b15adaf33f9cf3a42eda6ccecf487054099
   pin_order/south_edge.pins                pin order, south edge                    rme       -           d3635b349f98cc2f636d78c238c2444b5d0de80b7f9d8593fe04ef3c2d2deb5b
   sdc/rme_bank_func.sdc                    SDC, resolved                            rme_bank  func        0142d92da9989aa618c7dc36667cda096891ada6d0d9574be6e098c7caf1da2c
   sdc/rme_bank_shift.sdc                   SDC, resolved                            rme_bank  shift       d9b102117435288b1eba36f7e418d252fcc2c0cdc1c99fc81e5dd48ab1a078fa
   sdc/rme_func.sdc                         SDC, resolved                            rme       func        db4fc23512dd4aa92a2f521470fa5e09b81e6dc12a94736673258c129dee861d
   sdc/rme_shift.sdc                        SDC, resolved                            rme       shift       6da619a354c494d28e67ad78a98a66d5a91607c472ebc3fc0b16ab0594ed418a
   sdc/rme_walk_func.sdc                    SDC, resolved                            rme_walk  func        ab6b5a39bd897ea451457bd36e44132c96c63d6633d6ddf264c4dde1313f4892
   sdc/rme_walk_shift.sdc                   SDC, resolved                            rme_walk  shift       d425ba066a71e1dc0e0432efb77a86da671b72ac84325df79b52ce95d0279124
   spef/rme.spef                            SPEF (one RC set for every corner)       rme       SS TT FF    291c435520eda815770227eaf6213820614ba915660aaf6397f931f8f9857973
   spef/rme_bank.spef                       SPEF (one RC set for every corner)       rme_bank  SS TT FF    6c1b597bee613f1b4b789688d915d01b3081992ce27aeb84adaf5b25e0239013
   spef/rme_walk.spef                       SPEF (one RC set for every corner)       rme_walk  SS TT FF    2db5d5562ef3e68a302dc2b620176b5ff5eb0d754c624657153a3edace17d129
