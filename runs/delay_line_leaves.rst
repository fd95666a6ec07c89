Clock leaves of the delay line's last stage
============================================

The delay line carries each request from the west entry to the east exit,
and its last stage (``u_delay_line.data_chain[*]`` to
``u_delay_line.out_data[*]``) sits around the middle of the request band.
The top's register tree forks at ``clkbuf_0_clk_regs`` (239.7, 101.0 um),
in the same place, into a west half under ``clkbuf_1_0_0_clk_regs`` and an
east half under ``clkbuf_1_1_0_clk_regs``. Every hop of that stage that
failed hold in ``top-signoff-5`` launches in the west half and captures in
the east half.

Failing paths
-------------

Hold at FF in the functional mode, from the sign-off report of
``top-signoff-5``. Four of the five failing endpoints are delay-line hops.
The fifth (``u_control.request_merge`` to ``u_control.frame_valid``,
-1.3 ps) is a control path and is not treated here.

.. list-table::
   :header-rows: 1

   * - launch
     - capture
     - launch clock (ps)
     - capture clock (ps)
     - slack (ps)
   * - ``data_chain[2988]``
     - ``out_data[28]``
     - 256.9
     - 342.2
     - -7.4
   * - ``data_chain[3265]``
     - ``out_data[305]``
     - 253.6
     - 315.8
     - -3.4
   * - ``data_chain[3284]``
     - ``out_data[324]``
     - 278.7
     - 343.2
     - -3.2
   * - ``data_chain[3237]``
     - ``out_data[277]``
     - 254.2
     - 316.2
     - -2.1

Clock arrivals are derated as sign-off reads them: 0.95 on the launch side
and 1.05 on the capture side.

The two clock paths of the worst hop
------------------------------------

We loaded ``6_final.odb`` of the clean run with the fast Liberty alone (the
kit's LVT and RVT FF views, the partitions' ``_fast`` views and the SRAM
views), the SPEF that sign-off extracted at FF, and the functional SDC. The
session gives the same slack as sign-off (``worst slack min -7.40``). The
two paths share everything down to ``clknet_0_clk_regs``, including both
``register_tree_delay`` buffers, and part there:

.. code-block:: text

   register_tree_delay_1    BUFx24_ASAP7_75t_L register_tree_delay_1_out   246.78,154.44  fo 5   53.8
   register_tree_delay_2    BUFx24_ASAP7_75t_L register_tree_delay_2_out   246.78,154.17  fo 1   70.0
   clkbuf_regs_0_clk        BUFx24_ASAP7_75t_L clk_regs                    239.98, 78.03  fo 1   99.5
   clkbuf_0_clk_regs        BUFx24_ASAP7_75t_L clknet_0_clk_regs           239.71,100.98  fo 4  117.4
   launch, data_chain[2988]
   clkbuf_1_0_0_clk_regs    BUFx24_ASAP7_75t_L clknet_1_0_0_clk_regs       193.81,100.98  fo 1  138.0
   clkbuf_1_0_1_clk_regs    BUFx24_ASAP7_75t_L clknet_1_0_1_clk_regs       137.54,101.25  fo 4  159.4
   clkbuf_3_1_0_clk_regs    BUFx24_ASAP7_75t_L clknet_3_1_0_clk_regs       121.01,109.89  fo 2  182.5
   clkbuf_3_1_1_clk_regs    BUFx24_ASAP7_75t_L clknet_3_1_1_clk_regs       167.67,102.33  fo 4  207.1
   clkbuf_5_7__f_clk_regs   BUFx24_ASAP7_75t_L clknet_5_7__leaf_clk_regs   207.85,102.60  fo 12 229.7
   clkbuf_leaf_205_clk_regs BUFx24_ASAP7_75t_L clknet_leaf_205_clk_regs    198.67,113.67  fo 16 255.4
   u_delay_line.data_chain[2988]$_DFF_P_/CLK                                                     256.9
   capture, out_data[28]
   clkbuf_1_1_0_clk_regs    BUFx24_ASAP7_75t_L clknet_1_1_0_clk_regs       285.61,100.98  fo 1  158.0
   clkbuf_1_1_1_clk_regs    BUFx24_ASAP7_75t_L clknet_1_1_1_clk_regs       342.04,101.25  fo 9  193.2
   clkbuf_3_6_0_clk_regs    BUFx24_ASAP7_75t_L clknet_3_6_0_clk_regs       345.11,138.51  fo 3  221.9
   clkbuf_3_6_1_clk_regs    BUFx24_ASAP7_75t_L clknet_3_6_1_clk_regs       291.11,138.51  fo 6  261.8
   clkbuf_5_26__f_clk_regs  BUFx24_ASAP7_75t_L clknet_5_26__leaf_clk_regs  247.86,138.24  fo 16 302.2
   clkbuf_leaf_245_clk_regs BUFx24_ASAP7_75t_L clknet_leaf_245_clk_regs    273.02,119.07  fo 13 338.8
   u_delay_line.out_data[28]$_DFF_P_/CLK                                                         342.2

The last column is the rising arrival at each output in ps, early on the
launch side and late on the capture side. The common part up to
``clkbuf_0_clk_regs`` is credited back as 17.0 ps of reconvergence
pessimism.

Neither leaf was built or moved by our own clock scripts. The CTS log names
every hang (FLW-0943), and neither ``clkbuf_leaf_205_clk_regs`` nor
``clkbuf_leaf_245_clk_regs`` is among them. No partition, ``clk_lite`` gate
or straggler chain lies on either path, and the register tree's delay chain
is common to both. What the hangs did leave on these paths is load. Chains
of re-hung leaves start on three trunk nets of the capture path and on one
of the launch path:

.. list-table::
   :header-rows: 1

   * - trunk net
     - path
     - hang chains fed from it
   * - ``clknet_1_1_1_clk_regs``
     - capture
     - 5 (leaves 284, 347, 352, 369, 375)
   * - ``clknet_3_6_0_clk_regs``
     - capture
     - 2 (leaves 299, 368)
   * - ``clknet_3_6_1_clk_regs``
     - capture
     - 2 (leaves 355, 356)
   * - ``clknet_3_1_0_clk_regs``
     - launch
     - 1 (leaf 63)

Where the 85 ps come from
-------------------------

Read without derates, with early (minimum) delays on both sides, the two
leaves stand 41.3 ps apart. The rest is the spread between minimum and
maximum delays on the capture side and the 5% derates.

.. list-table::
   :header-rows: 1

   * - part
     - ps
   * - skew at nominal delays, both early
     - 41.3
   * - capture path, late against early delays, no derate
     - 14.1
   * - derates of 0.95 and 1.05
     - 29.9
   * - apart as sign-off reads them (256.9 against 342.2)
     - 85.3
   * - credited back on the common part
     - -17.0

The nominal skew was not there when the tree was balanced. We read the same
two pins, at FF alone and without derates, on three sets of parasitics:

.. list-table::
   :header-rows: 1

   * - database and parasitics
     - launch (ps)
     - capture (ps)
     - apart (ps)
   * - ``4_cts.odb``, placement estimate (as ``cts_post.tcl`` balances)
     - 316.4
     - 325.6
     - 9.2
   * - ``5_1_grt.odb``, global-route estimate
     - 328.1
     - 355.6
     - 27.5
   * - ``6_final.odb``, sign-off SPEF
     - 270.5
     - 311.8
     - 41.3

At the placement estimate the hang chains on the two paths' trunk nets
account for 5.1 of the 9.2 ps. With the first buffers of all ten chains taken
off those nets in the session, the two pins stand 4.0 ps apart. The other 32 ps come with
routing, and all of them are on the east side below ``clkbuf_1_1_0``. Nets
of the same length carry about twice the wire delay there:

.. list-table::
   :header-rows: 1

   * - launch net
     - wire delay (ps)
     - capture net
     - wire delay (ps)
   * - ``clknet_1_0_0`` (57 um, 6 vias, 6.3 fF)
     - 5.1
     - ``clknet_1_1_0`` (57 um, 32 vias, 10.5 fF)
     - 9.8
   * - ``clknet_3_1_0`` (54 um)
     - 6.4
     - ``clknet_3_6_0`` (74 um, a detour to y = 128.7 um)
     - 12.7
   * - ``clknet_3_1_1`` (113 um)
     - 3.9
     - ``clknet_3_6_1`` (137 um)
     - 11.6
   * - ``clknet_5_7__leaf`` (115 um)
     - 6.4
     - ``clknet_5_26__leaf`` (117 um)
     - 10.0

The wire delays are nominal and early, from the net to the next buffer on
the path. The router jogged ``clknet_1_1_0`` between two M4 tracks through short M3
steps (32 vias), where ``clknet_1_0_0`` runs straight on M4 (6 vias). The slower edges
also slow the buffers that follow, which adds 17.5 ps of cell delay on the
capture side.

The pattern holds across the tree. Over the 377 register leaves at FF
(derated early output arrival), the east-centre leaves (x from 240 to
320 um, y above 120 um, 43 leaves) are the latest:

.. list-table::
   :header-rows: 1

   * - parasitics
     - mean of all leaves
     - west half
     - east half
     - east centre
     - leaves more than 15 ps off the mean
   * - placement estimate
     - 305.3
     - 306.3
     - 303.9
     - 306.2
     - 0
   * - global-route estimate
     - 319.8
     - 318.6
     - 321.5
     - 331.7
     - 21
   * - sign-off SPEF
     - 273.8
     - 268.3
     - 281.2
     - 292.3
     - 62

The east band (x of 240 um and more, y below 150 um) also holds 102 of the
144 hang buffers in the top. We have not shown that their wiring is what
crowds the trunk nets there.

The rebuilt top
---------------

In ``top-signoff-6`` the same hop passes with +6.0 ps, and the two leaves
are still nearly as far apart. The tree has the same form. The paths part at
``clkbuf_0_clk_regs`` again and run through the same buffers down to
``clkbuf_3_1_1_clk_regs`` and ``clkbuf_5_26__f_clk_regs``, to the leaves
``clkbuf_leaf_206_clk_regs`` and ``clkbuf_leaf_246_clk_regs``, and the two
clock pins read 262.4 and 344.0 ps, 81.6 ps apart. The hold ECO slowed the data instead. Its arrival went from 328.5 to
342.3 ps, and the inverter ``_15386_`` now drives 11.2 fF where it drove
7.8 fF.

Proposed change
---------------

The tree was balanced to within 9 ps for this pair on the parasitics that
``flow/rme/cts_post.tcl`` measures with, and no hang, partition target or
delay chain sets the two leaves apart. Two changes in ``cts_post.tcl`` would
balance the tree here rather than slowing the flip-flops.

1. Balance the stragglers again on global-route parasitics. After the
   second ``rme_hang_partitions`` and before the ``clk_lite`` gate, the
   script runs ``global_route`` with the flow's layer settings,
   ``estimate_parasitics -global_routing``, and one more pass of
   ``rme_hang_stragglers``, all between ``global_route -start_incremental``
   and ``global_route -end_incremental`` so that every new chain is routed
   before it is measured. ``rme_hang`` and that pass must then re-estimate
   with ``-global_routing`` in place of the fixed
   ``estimate_parasitics -placement``. A proc that picks the option would
   do. On the global-route estimate ``clkbuf_leaf_245_clk_regs`` reads
   13.8 ps over the mean at FF and 21 leaves are more than 15 ps off, so the
   rule's 15 ps bar (read at the slow corner) has something to act on.
   The rule is two-sided, so an early leaf such as
   ``clkbuf_leaf_205_clk_regs`` (9.7 ps under at FF) is hung again too once
   it passes the bar.
2. Count what a chain does to its feed. ``rme_hang`` picks the feed by the
   hung pin's arrival alone, so a chain slows every register already below
   its feed without anything seeing it. ``rme_hang`` should read the
   feed's own registers before and after each try, and add the largest
   shift to the error that it minimises. A simpler rule for
   ``rme_candidates`` leaves out the trunk nets nearer the root than the
   ``clknet_3_*`` nets (``clknet_0_*`` and ``clknet_1_*``), one of which
   carries five chains here. At the placement estimate the chains on this
   pair's trunk nets cost 5.1 ps.

Either change needs a rebuild of the top from placement and a sign-off run,
and neither has been tried. The first adds a global route to the clock-tree
stage, and the top's global-route stage, repairs included, took
7.6 minutes in the clean run.

Not checked
-----------

Only the FF corner was read. The straggler rule works at SS, which we did
not load. The other three delay-line hops were read from the sign-off report
and follow the same fork, but their stages were not broken down. Taking the
chains off in a global-route estimate left the arrivals exactly as they
were, so the session did not take the edit and that figure is not given. The share of the routed skew due to the chains' load on resistive
wire was not measured.
