Release 1.1, first clean run
============================

The first clean run of release 1.1 ran on commit 2165b08, which holds the
change of the top's test interface (commit 1f0fac2): eight scan chains,
each with its own ``scan_in`` and ``scan_out`` pin, a head and a tail
register of the top on every chain, and every ``scan_out`` held at 0 in
function mode. One ``make -j3 -k signoff PARTITION_THREADS=7 TOP_THREADS=7``
ran from a fresh clone and an empty build folder, starting at 10:14:23 UTC
on 2026-12-27. It was not stopped or restarted, and besides it only the
release runs wrote into its build folder, each into its own output folder.

Both partitions repeat release 1.0.1 and pass sign-off and their release
runs. The top fails sign-off on one item: the clock slew at TT at one
``clk_lite`` register is 64.0 ps against 60 ps. Every other check of the
top passes, and so do our own checks. So release 1.1 is not signed off by
this run. The cause is a gap in the flow's clock tree step, fixed in commit
07ccf5b, and the clean run is to be repeated from an empty folder on the
fixed commit.

Runs
----

.. list-table::
   :header-rows: 1

   * - step
     - run
     - result
   * - ``make -j3 -k signoff PARTITION_THREADS=7 TOP_THREADS=7`` from an
       empty build folder on 2165b08
     - ``bank-signoff-12``, ``walk-signoff-11``, ``top-signoff-13``,
       ``own-9``
     - SIGNOFF PASS at ``rme_bank`` and ``rme_walk``. SIGNOFF FAIL at
       ``rme``, on ``clocks`` alone (29 checks passed). Every own check
       passes
   * - ``signoff run --release`` at the partitions, 4 threads each, once
       their sign-off had passed
     - ``bank-release-6``, ``walk-release-5``
     - PASS, with the record compared, in 911 and 2,411 s
   * - ``signoff run --release`` at the top
     - not run
     - it waits for a passing sign-off of the top

The top's sign-off ended at 15:10 UTC, 296 minutes after the start, and
``make`` exited 2 after 310 minutes, once our own checks had passed. The
top's release run and ``make handoff`` were not run. The figures that this
run's ``--record`` wrote for the failing top are not committed, so
``runs/signoff.csv`` stays as release 1.0.1 recorded it.

The miss
--------

``top-signoff-13`` reports ``slew/func/TT`` and ``slew/shift/TT`` at 64.011 ps
(at most 60) on ``u_control.w_data[29]/CLK``, one of 7,853 register clock
pins. Our clock report on the same layout reads 68.0 ps at SS and 62.5 ps
at FF on that pin. In release 1.0 the worst register of the top saw 29.9 ps
at TT.

The register captures ``ctl_wdata[29]``, whose pin stands on the north edge
at x 324.9 um, and the placer put it under that pin, at (316.4, 230.9) um,
in the 8.16 um channel between the walk engine and bank 1. In release 1.0 it
stood in the request band at (308.9, 154.2) um, beside the other write data
registers. The tree builder left it on the leaf ``clkbuf_leaf_12_clk_lite``
at (315.4, 166.3) um, 65.6 um away, together with five write data and
ready registers about 20 um from the leaf in the band.

The flow keeps every register within 50 um of its leaf buffer: one further
away moves to the nearest leaf of its tree, and one still out of reach gets
a clock chain of its own. Both steps covered the ``clk`` tree alone, since
they walk the tree from the ``clk`` port through buffers and stop at the
``clk_lite`` gate. In release 1.0 every ``clk_lite`` register happened to
stand within reach of its leaf.

Commit 07ccf5b applies both steps to the ``clk_lite`` tree too. The tree
stage was run again with it on the development build from the same
placement (``3_place.odb`` has this run's sha256): the register moves to
``clkbuf_leaf_11_clk_lite``, 11.6 um away, no register of the top stands more
than 48.9 um from its leaf (65.6 um in this run), and the stage ends with the same
slack (SS setup +16.4 ps, FF hold +19.4 ps) and 8,679 hold buffers against
8,680. On the tree stage's placement estimate at SS the register's clock
slew falls from 42.7 ps, the worst of the top's registers in this run, to
25.4 ps, and the worst register is then ``scan_head_q[2]`` at 37.1 ps. On
this run's final layout at SS (the flow's extraction) that register reads
32.8 ps, and every register of the top but ``u_control.w_data[29]`` reads
33.4 ps or less. Global route, routing and sign-off have not been run with
the fix; that is the repeated clean run.

Partitions against release 1.0.1
--------------------------------

The partitions repeat release 1.0.1, and so release 1.0:

- the LEF abstracts, the Liberty views at SS, TT and FF, the clock
  insertion tables, the final netlists, DEF and databases of ``rme_bank``
  and ``rme_walk`` have release 1.0.1's sha256, and so have their databases
  after placement, the tree and global route;
- the GDS files are equal once the dates in their library and structure
  headers are blanked, the SPEF files differ only in their ``*DATE`` line,
  and the netlists without scan only in the checkout path of their ``src``
  attributes;
- the routed pictures of both partitions, drawn from the final DEF by the
  same script, are byte for byte the files in ``img/release_1.0/``;
- every figure and item of ``bank-signoff-12``, ``walk-signoff-11``,
  ``bank-release-6`` and ``walk-release-5`` equals that of the matching
  release 1.0.1 run, except ``rtl_simulation_s``, the simulator's run time.

The top against release 1.0
---------------------------

Figures of ``top-signoff-13`` and ``own-9`` unless named. The repeated run
will change the layout from the tree stage on, so these are this attempt's
figures only.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - this run
   * - setup at SS
     - +42.0 ps (+41.9 ps to the ``host_req_ready`` output)
     - +33.2 ps, ``media_merge_ready`` to ``u_merge_queue.entry_data[219]``
   * - hold at FF
     - +3.4 ps, ``u_delay_line.out_data[280]``
     - +3.6 ps, ``host_req_addr[27]`` to ``u_entry.e0_page[15]``
   * - worst partition boundary, clock report, SS and FF
     - 33.9 and 28.8 ps (top to ``u_bank2``)
     - 29.7 and 24.9 ps (top to ``u_bank0``)
   * - clock slew at TT, worst register
     - 29.9 ps
     - 64.0 ps (the miss)
   * - port skew at SS, ``clk`` and ``clk_lite``
     - 13.1 and 21.3 ps
     - 18.0 and 29.0 ps
   * - power at SS on the workload
     - 160.2 mW
     - 161.5 mW
   * - hold buffers, final
     - 9,270
     - 9,335
   * - cells at synthesis
     - 20,988
     - 21,032
   * - routed wirelength
     - 680,981 um
     - 652,664 um
   * - flat timing, func SS setup and hold
     - +8.6 and +26.7 ps
     - +8.6 and +26.2 ps
   * - flat timing, func FF setup and hold
     - +214.1 and +3.4 ps
     - +210.2 and +6.5 ps

The setup path at SS is the one that bound release 1.0's registers, from
``media_merge_ready`` into the merge queue, but its data path is 8.6 ps
longer (451.4 against 442.8 ps from the port, on the flow's final report at
SS): the port's fan-out into the queue's entries was buffered anew on the
new placement, and the two clocks on the path moved by 1.4 ps. The top's
register tree comes out 13.3 ps earlier at SS than in release 1.0 (mean
422.7 against 436.0 ps), and the banks' registers sit 1.3 to 13.8 ps after
the top's mean at SS (15.4 to 21.8 ps in release 1.0), so the worst
boundary fell with them. Power rose by 0.8%, within the record's 2%. The
routed wirelength fell by 4.2%, which was not traced, and the slot south of
the request band between the lower banks now holds 242 of the top's cells
(1,595 in release 1.0).

Hold buffers by stage
---------------------

From each stage's repair lines (``RSZ-0032``).

.. list-table:: Hold buffers by stage
   :header-rows: 1

   * - stage
     - ``rme_bank``
     - ``rme_walk``
     - ``rme``, release 1.0
     - ``rme``, this run
   * - after the clock tree
     - 4,016
     - 5,566
     - 8,845
     - 8,680
   * - ``clk_lite`` crossings
     - 
     - 
     - 4
     - 2
   * - after global route
     - 117
     - 132
     - 421
     - 653
   * - routed hold ECO
     - 0
     - 0
     - 0
     - 0
   * - final
     - 4,133
     - 5,698
     - 9,270
     - 9,335

The partitions' counts are release 1.0's. The top's total moved by 0.7%.
Counted on the tree stage's database, for each input pin the hold buffers
in series ahead of it (a buffer ahead of several pins counts for each):

.. list-table:: The top's hold buffers after the tree, by the pin they end on
   :header-rows: 1

   * - end pin
     - release 1.0, buffers on pins
     - this run, buffers on pins
   * - ``SI`` of a scan flip-flop
     - 4,742 on 4,443
     - 4,712 on 4,266
   * - ``D`` of a flip-flop
     - 1,874 on 719
     - 1,659 on 809
   * - ``D`` of a head register
     - 
     - 14 on 7
   * - input of a buffer or inverter (port and partition paths)
     - 2,722 on 1,217
     - 2,902 on 1,384
   * - input of another gate
     - 31 on 31
     - 48 on 48

After the tree the top needs 165 fewer buffers. The scan inputs need about
the same (the chains of the top's ``clk`` registers are stitched by the
same column order, now in two halves), and the rest moved with the new
placement. The head registers take 14 buffers from the ``scan_in`` ports.

Global route adds 232 more buffers than in release 1.0, on 621 endpoints
against 411. Followed from each new buffer to its flip-flop, they end on
the entry stage's registers behind the west edge's input buffers (91
against 4), on the update queue's registers behind an ``AO21`` (124
against 50), and on scan inputs (238 against 200). Between the placement
estimate and the global-route estimate the top's register leaves moved
10.5 ps later at FF (284.8 to 295.3 ps, mean of 333 leaves), and 10.4 ps in
the entry stage's region at the west end of the band, where release 1.0's
moved 6.9 and 5.7 ps (``make clock-leaves``'s script on both builds'
databases). The top's worst hold endpoint at FF is now an entry register
rather than the delay line. The launch and capture clocks of each new
endpoint were not traced one by one.

Scan chains
-----------

``make scan-shift`` (``own-9``) shifted a pattern through every chain of
the final netlists, twice, and measured each length. Every chain has its
expected count: for chains 0 to 4 the partition's chain as released plus
the head and tail registers, for chains 5 and 6 the stitching report's
3,803 flip-flops plus two, for chain 7 the 230 ``clk_lite`` flip-flops plus
two, in ``clk_lite`` stages.

.. list-table:: Scan chains measured, ``own-9``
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

The longest chain has 6,332 stages, against 33,172 in release 1.0, and a
simulation run of the check takes 26,176 cycles (133,532 in release 1.0).
The four-state reset simulation (``make reset-x``) reads all 17 control
outputs and all eight ``scan_out`` ports known after every reset, every
``scan_out`` at 0, and ``host_req_ready`` high 262 cycles after ``rst_n``
(260 when ``ctl_aresetn`` ends later). Flat timing passes in both modes at
SS and FF, the clock report stands within 50 ps at every boundary, and the
layout figures pass at every level. The chains do not depend on the fix,
which acts after the stitching.

Power and area recovery, for a later release
--------------------------------------------

Measured in this run, not worked on:

- Hold buffers against flip-flops: bank 4,133 for 4,809 (0.86 each, 301 um2,
  7.4% of its cell area), walk engine 5,698 for 6,330 (0.90, 415 um2, 7.2%),
  top 9,335 for 7,854 (1.19, 681 um2, 12.3%), counted on the final
  databases.
- The flow repairs hold to a 20 ps margin over the 8 ps uncertainty at
  every level. At FF the flow's own timer reads the worst hold at 20.0 ps
  after global route at the bank, 20.0 ps at the walk engine and 19.7 ps at
  the top, and sign-off reads 13.1, 14.8 and 3.6 ps on the routed layouts.
  Routing took 6.9, 5.2 and 16.1 ps of the margin, so the partitions end
  with 13 ps or more of hold slack and the top with 3.6 ps.
- Power at SS on each level's workload: bank 27.07 mW (``rme_bank_tb``), walk
  engine 27.68 mW (``rme_walk_tb``), top 161.5 mW with each partition at its
  own run's figure.

Pictures
--------

.. image:: img/release_1.1_run_1/rme_routed.png
   :width: 100%

The top with its wires. The partitions' pictures are those of release 1.0.

.. image:: img/release_1.1_run_1/rme_clock.png
   :width: 100%

The top's clock routes (``flow/rme/report.tcl`` at the final stage). Against
release 1.0's picture the routes to a group of registers in the slot south
of the request band are gone, and a route runs down the slot to the head
and tail registers at the south pins.
