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
Sign-off loads one corner a session and does not see it. The flow's own
repair now leaves hold between the two clocks out (``flow/rme/cts_post.tcl``);
the SDC that sign-off and the flat timing read keeps those checks.

``top-cts-b`` still stopped at the cap, now on scan inputs:

.. code-block:: text

   [INFO RSZ-0046] Found 9078 endpoints with hold violations.
       final |  0 | 6721 | 0 | +0.7% | -35.309 | -336.648 | u_crossbar.up_map[17]$_DFFE_PP_/SI

Every scan input is a hold path from its neighbour in the chain, and the
flow leaves ``scan_en`` free so that these paths are repaired for the shift
mode. With 7,838 flops of its own, the top needs more hold buffers than the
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
