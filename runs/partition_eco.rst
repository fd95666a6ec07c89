Partition ECO: a slew at the fast corner
========================================

The walk engine's sign-off run after the rebuild (``walk-signoff-1``) found
the far pins of one 48-load select net over the slew limit at the fast
corner only:

.. code-block:: text

   electrical  slew/func/FF: 6 pins over; worst _39024_/B1 0.3236 ns (at most 0.32), _38833_/A2 0.3235 ns

The flow's final report reads slews at the slow corner, where the flow's
extraction gave the same pin 0.307 ns, inside the limit. The net
(``net7120``) is driven by one BUFx10 from placement repair.

The fix had to be a scripted stage on the routed database
(``flow/common/eco.tcl`` and ``eco_apply.tcl``, stage ``eco`` between fill and
final). Three ways were tried:

- ``repair_design`` on the extracted database found the net but changed
  nothing, since it judges slews on its estimates.
- Splitting the net with a second buffer and routing incrementally
  (``global_route -start_incremental``, the touched nets' wires destroyed,
  ``detailed_route``) made the router take up every net again (620,236
  violations in its first pass at 30%, 15 GB). It was stopped.
- The driver swapped to its SLVT twin, which has the same footprint and
  pins, so nothing is placed or routed again. This is the stage in the
  flow. Each net over the limit less the flow's 10% margin at any corner
  gets an SLVT driver.

The first version of the stage wrote the database after
``extract_parasitics``, which drops the router's patches, and sign-off's
LVS then found 6 (walk engine) and 9 (bank) database wires missing from the
GDS. The stage now chooses the swaps in one session and makes them on a
fresh copy of the routed database in another, and LVS passes at both
levels.

.. list-table::
   :header-rows: 1

   * - run
     - worst slew at FF (sign-off)
     - pins over
   * - ``walk-signoff-1``, before the ECO
     - 0.3236 ns
     - 6
   * - ``walk-signoff-3``, driver in SLVT
     - 0.3217 ns
     - 4

The net is still 1.7 ps over and stands in ``signoff/pending``. The next
step is the split with an incremental route that keeps the other nets'
wiring.
