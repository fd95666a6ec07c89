Clean run of make signoff from an empty build folder
=====================================================

The first end-to-end ``make -j3 -k signoff PARTITION_THREADS=7
TOP_THREADS=7`` from a fresh clone with an empty build folder started at
01:04 on commit 9e88d50. It was stopped and started again twice on the way,
each time in the same build folder, so that stages already built were kept
by their content keys:

- In the floorplan stage, to write each level's figures with ``--record``
  (commit c1845f3). The commit before it (85dbdde) removed the pending rows
  of faults that this pass mends, since sign-off fails a row under which
  nothing fails.
- In the partitions' detailed route, because the top's synthesis stamp
  needed the partitions' views, which an empty build folder does not have
  yet (``synth_odb.tcl cannot read rme_bank_slow.lib``, fixed in commit
  8a7ba0e).

None of those commits touched an input of a stage that had been built. The
last start, on 8a7ba0e at 01:22, built everything from the partitions'
detailed route onward, ran ``signoff run`` at all three levels and then our
own checks. Each sign-off run's figures went to ``runs/signoff.csv``.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level
     - run
     - verdict
     - failed
   * - ``rme_bank``
     - ``bank-signoff-8``
     - PASS (28 checks passed, 6 not applicable)
     -
   * - ``rme_walk``
     - ``walk-signoff-7``
     - PASS (28 checks passed, 6 not applicable)
     -
   * - ``rme``
     - ``top-signoff-5``
     - FAIL (26 checks passed)
     - slack, electrical, clocks

.. list-table:: Figures
   :header-rows: 1

   * - figure
     - bank
     - walk engine
     - top
   * - setup at SS
     - +127.2 ps
     - +8.5 ps
     - +24.3 ps
   * - hold at FF
     - +13.1 ps
     - +14.8 ps
     - -7.4 ps (5 endpoints, -17.4 ps in all)
   * - slew, worst pin
     - 0.2880 ns (FF)
     - 0.3013 ns (FF)
     - 0.3331 ns (SS, 6 pins over)
   * - clock slew at TT
     - 22.5 ps
     - 25.0 ps
     - 65.6 ps (1 of 7,837 pins over)
   * - port skew at SS
     - 5.2 ps
     - 15.5 ps
     - 31.4 ps
   * - IR drop VDD / VSS
     - 0.749% / 0.387%
     - 0.459% / 0.684%
     - 0.863% / 0.767% (share 1.2%)
   * - power (workload, SS)
     - 25.29 mW
     - 26.80 mW
     - 153.9 mW, banks counted at their sign-off run's figure
   * - mutants, all testbenches of the level
     - 28 of 30, 19 of 20
     - 26 of 30, 16 of 20
     - 26 of 30, 19 of 20
   * - mutants, by ``rme_tb`` alone
     - 25 of 30 (83.3%)
     - 24 of 30 (80.0%)
     - 26 of 30 (86.7%)
   * - coverage, lines / branches
     - 100% / 100%
     - 99.4% / 98.4%
     - 99.5% / 98.7%
   * - cell area
     - 4,088.9 um2
     - 5,752.2 um2
     - 5,544.6 um2 outside the partitions
   * - DRC, LVS, routing
     - pass
     - pass
     - pass

The workload gives 64.0 GB/s at a latency of 8 cycles at all three levels.
The top's levels check found both partitions' runs PASS on the same GDS.

The top's misses
----------------

The hold miss at FF is at five endpoints. Four are hops of the delay
line's last stage (``u_delay_line.data_chain[2988]`` to ``out_data[28]``
and three more), and the fifth is the ``clk_lite`` to ``clk`` path from
``u_control.request_merge`` to ``frame_valid`` (-1.3 ps). On the worst hop
the two leaves stand 85 ps apart (257 against 342 ps at FF,
``delay_line_leaves.rst``), and each launching
flip-flop drives the capturing one through an RVT buffer and an RVT
inverter, which the common ECO cannot slow. Six pins at SS are over the slew
limit (0.3331 ns at ``_26530_/A`` and five more), each on a hop of the delay
line that an x1 scan flip-flop drives across the band. The clock slew limit
fails at one pin, ``u_reset.pin_stage``, which stands at the reset pin on
the south edge (``reset_pin_clock.rst``), 55 um below and 40 um beside the
nearest leaf of the register tree (``clknet_leaf_372_clk_regs``).

Commit 5aa7071 fixes the first two. For hold, an ECO walks back from each
miss through inverters and buffers to the launching flip-flop and makes it
RVT, and then the capturing flip-flop. On this run's routed top it took FF
hold from -7.4 to +3.0 ps and left the flow's SS setup at +34.7 ps. For
slew, repair keeps 35% of the limit in hand. The reset register's clock pin
needs a leaf near the south edge, or the register moved up to the nearest
leaf. It had no fix in this run (``reset_pin_clock.rst`` has the later
one).

Release runs
------------

``signoff run --release`` at the partitions, on the same databases, wrote
to ``build/release/`` rather than ``build/signoff/``, because the top's
levels check takes the latest complete run on a partition's GDS.
``bank-release-1`` and ``walk-release-1`` failed on mutants alone, at the
``rme_tb`` figures in the table above against the bar of 26 of 30. All
other checks passed and the figures matched the record. The top's release
run (``top-release-1``, in a separate folder) failed on the same three
checks as its normal run.

Our own checks (run ``own-4``)
------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - pass (bank 4,809 flops, walk engine 6,330, top 33,172 and 230 in two
       chains)
   * - four-state reset
     - pass (17 control outputs known after each reset, ``host_req_ready``
       260 to 262 cycles after)
   * - flat timing
     - func SS setup +8.6 ps, hold +30.2 ps. Func and shift FF hold -7.4 ps
       at the five endpoints above (fail)
   * - clock report
     - pass, worst boundary 39.6 ps (walk engine to top, SS) against 50 ps
   * - layout figures
     - pass. SLVT bank 0.2%, walk engine 1.8%, top 0%. Utilization bank
       55.1%, walk engine 55.7%. Widest plain channel 8.16 um.

The whole last start took 184 minutes of wall time at 7 threads a level,
from the partitions' detailed route to the end of our own checks.

The top rebuilt with the fixes (``top-signoff-6``)
---------------------------------------------------

The top was built again from placement on commit 5aa7071, on the clean
run's partitions, with the hold ECO and 35% of slew kept in hand. It was
signed off with the partitions' clean-run reports beside it. The slew
misses are gone and so are the four delay-line hold misses. The ECO made
two launching flip-flops RVT and read FF hold +4.6 ps. Sign-off still found
the fifth miss at FF, from ``u_control.request_merge`` (``clk_lite``) to
``u_control.frame_valid`` (``clk``). The flow's session with both corners
loaded read that path as met, because there the generated clock's latency
mixes the corners (``top_cts_hold.rst`` has the fix). The clock slew at
``u_reset.pin_stage`` stays.

.. list-table:: The top before and after the fixes
   :header-rows: 1

   * - figure
     - ``top-signoff-5``
     - ``top-signoff-6``
   * - verdict
     - FAIL on slack, electrical and clocks (26 checks passed)
     - FAIL on slack and clocks (28 checks passed)
   * - setup at SS
     - +24.3 ps
     - +23.6 ps
   * - hold at FF
     - -7.4 ps (5 endpoints)
     - -4.2 ps (``u_control.frame_valid``)
   * - slew, worst pin
     - 0.3331 ns (SS, 6 pins over)
     - no pin over at any corner
   * - clock slew at TT
     - 65.6 ps (``u_reset.pin_stage``)
     - 65.2 ps (``u_reset.pin_stage``)
   * - IR drop VDD / VSS
     - 0.863% / 0.767%
     - 0.863% / 0.767%
