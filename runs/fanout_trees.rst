Buffer trees of scan_en and the reset
=====================================

``walk-signoff-6`` failed its slew limit at the far loads of ``scan_en``::

    electrical: slew 0.3481 ns at FF (0.3422 ns at SS) against 0.32 ns, net658

The port's input buffer, already an SLVT BUFx12, drove 22 buffers spread up
to 58 um across the partition. Synthesis and the placer's repair had built
that shallow tree, and repair judged its first level by placement estimates,
so nothing mended it before routing. The reset registers' outputs had the
same shape (``walk_rst_n`` into 19 buffers across the die).

After global placement, flow/common/fanout_tree.tcl now takes the buffers
out below ``scan_en``'s port buffer and below each reset register's output
(and below inverters driven straight from it), and builds the tree again by
location. Loads are split in halves across their longer side until a group
has at most 32 loads within 30 um, each group gets a BUFx4 at its centre,
and the same is done on the new buffers a level up with twice the span,
until one group is left. Repair, clock tree synthesis and routing then see
the final tree. At the top, ``scan_en`` is kept out of the placer's
repair, whose rebuffering of that net stopped with RSZ-2008 once the stage
regions were in place, and the tree is built under the port.

.. code-block:: text

    walk engine  Fan-out tree: net658, 6330 loads, 247 buffers removed, 264 added in 2 levels
    bank         Fan-out tree: net54, 4809 loads, 174 buffers removed, 264 added in 2 levels
    top          Fan-out tree: scan_en, 7842 loads, 0 buffers removed, 318 added in 4 levels

The 25 nets with the most loads at each level were listed on the final
databases of the last pass (60 to 103 loads each). Each is a leaf of a
repair tree whose loads span at most 42 by 23 um, and none has the long
first level that failed here.

.. list-table:: Trials at global route before the clean run
   (``walk-trial-grt``, ``bank-trial-grt``)
   :header-rows: 1

   * - level
     - worst setup, previous build
     - worst setup, with the trees
     - slew slack
     - overflow
   * - walk engine
     - -10.7 ps
     - +4.4 ps
     - 64.8 ps
     - none
   * - bank
     - +31.4 ps
     - +38.2 ps
     - 38.9 ps
     - none

The trials stopped at global route, so their slews after detailed routing
were not read. In the clean run the walk engine's worst slew was 0.3013 ns
and its sign-off passed (``walk-signoff-7``).
