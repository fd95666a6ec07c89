Hold repair after the top's clock tree
======================================

The top's clock-tree stage failed twice on hold repair before it passed.

``top-cts-a`` balanced the ``clk_lite`` gate at both corners (the earlier
top balanced it at the slow corner only) and raised the hold margin from 15
to 20 ps. Repair stopped on its buffer cap:

.. code-block:: text

   [INFO RSZ-0046] Found 9078 endpoints with hold violations.
       final |  0 | 6721 | 0 | +0.8% | -126.096 | -3454.323 | u_control.irq_status[0]$_SDFF_PP0_/D
   [ERROR RSZ-0060] Max buffer count reached.

The worst endpoints were ``clk_lite`` registers fed from ``clk``. With both
corners loaded in one session, OpenSTA gives the generated clock the slow
corner's latency up to its gate at the fast corner too, so every path from
``clk`` to ``clk_lite`` read about 110 ps short of hold at the fast corner.
Sign-off loads one corner per session and does not see it. The flow's
repair now leaves hold between the two clocks out
(``flow/rme/cts_post.tcl``). The SDC that sign-off and the flat timing read
keeps those checks.

``top-cts-b`` still stopped at the cap, now on scan inputs:

.. code-block:: text

   [INFO RSZ-0046] Found 9078 endpoints with hold violations.
       final |  0 | 6721 | 0 | +0.7% | -35.309 | -336.648 | u_crossbar.up_map[17]$_DFFE_PP_/SI

Each scan input is a hold path from its neighbour in the chain, and the
flow leaves ``scan_en`` free so that these paths are repaired for the shift
mode. With 7,838 flops outside the partitions, the top needs more hold buffers than the
stock cap of a fifth of its instances. The repair after the tree now allows
half (``-max_buffer_percent 50``).

``top-cts-c`` passed:

.. code-block:: text

   [INFO RSZ-0032] Inserted 8914 hold buffers.
       final |  0 | 8914 | 0 | +1.0% | 20.001 | 0.000 | u_update_queue.entry_data[257]$_SDFFCE_PP0P_/SI

.. list-table::
   :header-rows: 1

   * - run
     - hold endpoints
     - hold buffers
     - worst hold after repair
   * - ``top-cts-a``
     - 9,078
     - 6,721 (cap)
     - -126.1 ps
   * - ``top-cts-b``
     - 9,078
     - 6,721 (cap)
     - -35.3 ps
   * - ``top-cts-c``
     - 9,078
     - 8,914
     - +20.0 ps

Hold between clk and clk_lite at one corner
-------------------------------------------

Leaving the crossings out of the flow's repair also left them out of the
routed ECO, whose session loaded both corners and read the stage's SDC with
the same exceptions. ``top-signoff-6`` then failed on one of them:

.. code-block:: text

   hold/func/FF  fail  -4.2 ps  u_control.request_merge$_SDFFE_PP0P_/QN (clk_lite) to u_control.frame_valid$_SDFF_PN0_/D (clk)

``flow/rme/cross_clock.tcl`` times the 256 endpoints between the two clocks
(112 from ``clk_lite`` to ``clk``, 144 the other way) with one corner
loaded, as sign-off loads it. After the tree it repairs their hold with the
fast corner alone, against the flow's 20 ps margin, with hold inside each
clock set aside, since that had its repair with both corners. A session
with the slow corner alone then reports their setup. The routed ECO
(``flow/rme/eco_hold.tcl``) runs in two sessions too. The first, at FF
alone with the crossings' hold checked, proposes its RVT swaps, and the
second, at SS alone, keeps those that leave setup above 5 ps.

The top was rebuilt from the clock tree with the flow of commit 03e9b29
and signed off as ``top-signoff-7``. On it the repair after the tree found
four crossings under the margin and put in three buffers:

.. code-block:: text

   CROSS: 4_cts.odb as read, fast corner, 256 endpoints, worst min slack -6.1 ps
   [INFO RSZ-0046] Found 4 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3 hold buffers.
   CROSS: after the repair, fast corner, 256 endpoints, worst min slack 22.7 ps
   CROSS: 4_cts.odb as read, slow corner, 256 endpoints, worst max slack 195.5 ps

The routed ECO then proposed ten swaps at FF, all on the delay line, and
kept all ten at SS:

.. code-block:: text

   ECO: 10 launching cells slowed and 0 capturing flip-flops made RVT for hold, proposed
   ECO hold result: fast corner, hold WNS 3.6 ps with every proposed swap
   ECO: 10 swaps made, 0 refused for setup
   ECO hold result: slow corner, setup WNS 32.4 ps

``top-signoff-7`` passes slack at all corners in both modes, with hold at FF +3.6 ps on a delay-line hop and setup at SS
+33.5 ps. Its only failure was the record check, because the build changed
figures that ``runs/signoff.csv`` held from ``top-signoff-5``.

.. list-table:: The 256 crossings on the final layout, with sign-off's parasitics
   :header-rows: 1

   * - run
     - worst hold at FF
     - endpoints under 20 ps at FF
     - worst setup at SS
   * - ``top-signoff-6``
     - -4.2 ps (``u_control.frame_valid``)
     - 5
     - 200.7 ps
   * - ``top-signoff-7``
     - +17.8 ps (``u_control.inject_done``)
     - 1
     - 193.4 ps

All crossings are listed with their slack in ``cross_clock/``, one file for
each run and corner, as ``cross_clock.tcl`` wrote them from the final
database and sign-off's SPEF. The eight worst at FF are:

.. list-table:: Worst hold at FF among the crossings (ps)
   :header-rows: 1

   * - endpoint
     - launch clock
     - ``top-signoff-6``
     - ``top-signoff-7``
   * - ``u_control.frame_valid``
     - ``clk_lite``
     - -4.2
     - +32.1
   * - ``u_control.cfg_merge_valid``
     - ``clk_lite``
     - +9.1
     - +31.8
   * - ``u_control.inject_done_generation``
     - ``clk_lite``
     - +11.2
     - +33.6
   * - ``u_control.answer_valid``
     - ``clk_lite``
     - +19.6
     - +64.3
   * - ``u_control.inject_done``
     - ``clk_lite``
     - +19.8
     - +17.8
   * - ``u_control.irq_status[0]``
     - ``clk``
     - +24.3
     - +27.7
   * - ``u_control.answer_ok``
     - ``clk_lite``
     - +27.1
     - +22.9
   * - ``u_control.ctl_bresp[1]``
     - ``clk``
     - +35.3
     - +39.6

``u_control.inject_done`` lost 2 ps between the two builds and ends under
the 20 ps margin. The repair after the tree works on estimated
parasitics, and the routed ECO proposes swaps only under 3 ps.

The delay line's hops that failed in ``top-signoff-5`` are a different
case, written up in ``delay_line_leaves.rst``. Their two clock leaves were
9.2 ps apart when the tree was balanced on placement estimates and 41 ps
apart after routing, before derates. The routed ECO's RVT swaps stay their
fix, because no hang chain or balancing target puts them there. Balancing the
tree again on global-route parasitics, as that record proposes, has not
been tried.
