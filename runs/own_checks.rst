Own checks on the final layouts
===============================

``own-1`` ran our own checks on the final databases of ``route-2`` (bank and
walk engine, after their ECO stage) and ``top-route-2`` (the top before its
ECO stage): ``make scan-shift reset-x flat-timing clock-report
layout-figures`` with the databases already built. Each check's self-test,
which feeds it a spoiled input, was run once and failed as it must.
``own-2`` ran ``flat-timing`` and ``clock-report`` again on the top after its
ECO stage (321 drivers from RVT to LVT), with the same figures as below. The
ECO changes no connection, and the scan shift was not run again.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figures
   * - ``scan-shift``
     - pass
     - bank 1 chain of 4,809 flops, walk engine 1 chain of 6,330, top 2
       chains of 33,172 (``clk``, partitions included) and 230
       (``clk_lite``). All bits matched in two runs from different random
       starts.
   * - ``reset-x``
     - pass
     - 17 control outputs known after ``rst_n``, ``ctl_aresetn``, both, and
       both with ``ctl_aresetn`` released later. ``host_req_ready`` rose 262
       cycles after ``rst_n``.
   * - ``flat-timing``
     - pass
     - func SS setup +16.0 ps (inside the walk engine), hold +17.8 ps. Func
       FF setup +216.0 ps, hold +3.0 ps (host inputs into the entry
       registers). Shift SS and FF pass.
   * - ``clock-report``
     - fail
     - flat at SS, the crossbar's registers into ``u_bank2`` and
       ``u_bank3`` are 53.8 and 52.0 ps apart from the banks' port
       registers against a 50 ps bar. The other boundaries, both partitions
       alone and the FF corner pass.
   * - ``layout-figures``
     - fail
     - SLVT 0.4% (bank), 0.7% (walk engine), 0% (top). Widest plain
       channel 11.93 um. Utilization bank 55.1%, walk engine 60.3% against
       55% within three points.

Flat timing across the boundaries, func mode, SS (ps):

.. code-block:: text

   paths                  setup (ps)  hold (ps)
   top to u_bank0              404.2       64.7
   u_bank0 to top              407.7       87.9
   inside u_bank0              121.1       45.5
   top to u_walk                97.4       88.6
   u_walk to top               194.2       91.5
   inside u_walk                16.0       43.8
   own logic of rme             34.3       17.8

Clock insertion at SS, flat (ps):

.. code-block:: text

   clock, owner       sinks       min      mean       max      skew
   clk_lite, top        230     443.9     455.2     467.1      23.1
   clk, top            7607     424.6     444.6     503.7      79.1
   clk, u_bank0        4815     443.6     469.3     474.4      30.7
   clk, u_bank2        4815     453.2     478.8     483.9      30.7
   clk, u_walk         6336     407.5     425.9     446.3      38.8

The banks' registers arrive 25 to 34 ps after the top's mean at SS, because
the top hangs each bank's clock pin for the insertion delay of the bank at
both corners, and the two corners do not scale alike. The crossbar's
registers that feed bank 2 and bank 3 sit early in the top's spread. Flat
timing passes across those ports (top to ``u_bank2`` hold +55.5 ps), and the
miss is against our skew bar only. The walk engine's utilization grew from
52.6% placed to 60.3% with the tree, repair and hold buffers. Its outline
was changed next (``second_pass.rst``).

Second pass
-----------

``own-3`` ran ``make own-checks`` on the final databases of ``route-2``
(bank), ``route-3`` (walk engine, 77.76 um) and ``top-route-3`` (top, after
its ECO stage), with the databases already built. The self-tests were not
run again, because the checks' scripts did not change.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figures
   * - ``scan-shift``
     - pass
     - bank 4,809 flops, walk engine 6,330, top 33,172 and 230
   * - ``reset-x``
     - pass
     - 17 control outputs known after each reset. ``host_req_ready`` rose
       262 cycles after ``rst_n``.
   * - ``flat-timing``
     - pass
     - func SS setup +9.9 ps (inside the walk engine), hold +33.2 ps. Func
       FF setup +213.0 ps, hold +8.8 ps. Shift SS and FF pass.
   * - ``clock-report``
     - fail
     - flat at SS, ``u_reset.partition_rst_n`` and bank 3's reset register
       are 51.8 ps apart against the 50 ps bar. The other boundaries are
       within 48.9 ps at SS, and all boundaries within 35.8 ps at FF.
   * - ``layout-figures``
     - pass
     - SLVT 0.4% (bank), 1.3% (walk engine), 0% (top). Utilization bank
       55.1%, walk engine 55.9%. Widest plain channel 11.93 um.

Clock insertion at SS, flat (ps):

.. code-block:: text

   clock, owner       sinks       min      mean       max      skew
   clk_lite, top        230     449.5     467.6     502.9      53.5
   clk, top            7607     435.9     457.4     478.3      42.3
   clk, u_bank0        4815     450.8     476.5     481.5      30.7
   clk, u_bank1        4815     463.0     488.7     493.8      30.7
   clk, u_bank2        4815     446.4     472.0     477.1      30.7
   clk, u_bank3        4815     465.9     491.6     496.7      30.7
   clk, u_walk         6336     445.6     461.4     486.7      41.1

The skew of the top's registers fell from 79.1 to 42.3 ps at SS with the
stranded registers moved and the longer hang chains. The banks still stand 15
to 34 ps after the top's mean, flat, while the flow, which times them by their
views, put their registers within 9 ps of the mean. The one register that
resets every partition is early in the top's spread, so the reset port to bank
3 is the worst pair.
