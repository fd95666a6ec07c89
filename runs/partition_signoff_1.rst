First complete sign-off of the partitions
=========================================

The walk engine's first complete ``signoff run`` (``walk-signoff-0``, on
its routed database of commit b1499d9 with the flow's margins of that
commit) failed on seven checks besides the mutants:

.. code-block:: text

   rtl         531 of 6353 registers' next states differ from the RTL
   structure   41 constant outputs not listed under [[allow]]: cpl_addr[0], ...
   structure   1 unread inputs not listed: dram_rlast
   ir          drop/VDD 1.7173 % (at most 0.8), 10.8 mV at u_frames.u_list.u_macro
   ir          drop/VSS 1.9219 % (at most 0.8), 12.1 mV at u_frames.u_list.u_macro
   slack       setup/func/SS -0.008602 ns, g_ctx[11].u_ctx.reading to up_count[1]; 2 of 12823 endpoints
   electrical  slew/func/SS 2 pins over; place7938/A 0.322 ns (at most 0.32)

Causes and fixes:

- ``rtl``: Yosys recoded the walk contexts' state registers. Synthesis now
  keeps the RTL encoding (``rtl_compare.rst``).
- ``structure``: the constants are fixed AXI4 fields (single INCR beats),
  the six line-offset bits of completion addresses and the reserved bit 31
  of page entries, and ``dram_rlast`` carries nothing for single-beat reads.
  Each is listed under ``[[allow]]`` in the level's configuration with its
  reason.
- ``ir``: the analysis draws each macro's current at its centre, on its
  0.096 um M4 bars. The regfile's centre lay between two M5 straps, so the
  current ran some microns along the bars. ``flow/common/macro_straps.tcl``
  now lays one strap of each net over every macro's centre line, joined to
  the bars below and made a supply pin, so the top lands its via stacks on
  it too.
- ``slack`` and ``electrical``: detailed routing took 7 to 9 ps of setup
  slack and a few ps of hold slack from the global-route figures, and two
  slews came out at 0.322 ns against 0.32 ns. Repair now works to 15 ps of
  setup and 20 ps of hold margin with 10% of slew and capacitance in hand.

Both partitions were rebuilt from synthesis with these changes (run
``route-2``) and signed off again (``walk-signoff-4``, ``bank-signoff-3``,
after the ECO stage of ``partition_eco.rst``).

.. list-table:: Walk engine and bank, before and after
   :header-rows: 1

   * - figure
     - walk, ``walk-signoff-0``
     - walk, ``walk-signoff-4``
     - bank, ``bank-signoff-3``
   * - setup slack, func, SS
     - -8.6 ps
     - +16.0 ps
     - +121.0 ps
   * - hold slack, worst corner
     - +7.0 ps (FF)
     - +13.8 ps (FF)
     - +10.1 ps (FF)
   * - IR drop VDD / VSS
     - 1.72% / 1.92%
     - 0.815% / 0.62%
     - 0.46% / 0.53%
   * - slew over the limit
     - 2 pins
     - 4 pins at FF, 0.3217 ns
     - 0
   * - ``rtl``
     - fail
     - pass, 7 of 7
     - pass, 7 of 7

The walk engine's VDD drop misses its 0.8% share at 16 of 179,394 rail
points on one row beside the frame list's regfile, where that regfile's
clock buffer sits, and stands in ``signoff/pending``.
