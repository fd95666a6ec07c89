Second layout pass
==================

The first full pass left the walk engine over its utilization target and
its IR bar, and the top with slews on its port nets, a hold miss on host
inputs, one clock pin over the slew limit and a walk engine view older than
the walk engine. This pass built the walk engine again from its floorplan
and the top from its floorplan, with the changes below, and ran sign-off on
all three levels.

Walk engine
-----------

The outline grew from 71.28 to 77.76 um (288 rows), which brought the
final utilization from 60.3% to 55.9% against the 55% target. The two
register files' clock buffers (BUFx24) now stand centred under a VDD strap.
The old place of the frame list's buffer, 5 um from the nearest strap, had
given the partition's worst VDD drop::

    Clock tree: sram_clock_buffer_1 moved 3.13 um, under the VDD strap at x = 133.488 um.

The taller outline stretched the broadcasts from the walk engine's request
registers to the twelve contexts, and routing left the worst path 7.3 ps
short at SS (``r_id[2]`` to ``g_ctx[1].u_ctx.map[3]``, run
``walk-signoff-5``, timing only). The ECO stage now also makes the cells of
every path under 5 ps of setup at SS SLVT, with the same footprint, so
nothing is routed again::

    ECO: setup round 1, 12 endpoints under 5 ps, 98 cells made SLVT
    ECO: 98 cells made SLVT for setup

.. list-table:: Walk engine, ``walk-signoff-4`` against ``walk-signoff-6``
   :header-rows: 1

   * - figure
     - 71.28 um outline
     - 77.76 um outline
   * - setup at SS
     - +16.0 ps
     - +9.9 ps
   * - hold at FF
     - +13.8 ps
     - +16.4 ps
   * - utilization, final
     - 60.3%
     - 55.9%
   * - IR drop VDD / VSS
     - 0.815% / 0.62%
     - 0.527% / 0.912%
   * - slew
     - 0.3217 ns at FF, 4 pins of one select net
     - 0.3481 ns at FF, 0.3422 ns at SS, far loads of ``scan_en``
   * - SLVT share
     - 0.7%
     - 1.3%
   * - mutants (with ``rme_walk_tb``)
     - 23 of 30, 15 of 20
     - 26 of 30, 16 of 20

Two misses remain. The VSS drop now peaks at the frame list's centre,
where the IR analysis draws the register file's current. The VDD macro
strap covers that centre, so the VSS one stands beside it, and its vias are
0.41 um of the macro's M4 bar away. In the taller outline only one row of
the top's via stacks falls on that short strap, against two before. Vias at
the strap's inner edge, or the two straps set either side of the centre,
would shorten the bar, and both need a new floorplan of the partition. The
``scan_en`` input buffer already is an SLVT BUFx12 and drives 23 loads up
to 58 um away, so the net needs a repeater, which the swap-only ECO cannot
add.

Top
---

Global placement had put the first cell of many host inputs up to 225 um
inside the die, so the wire from the pin, driven by the outside cell, broke
the slew limit after routing. ``port_buffers.tcl`` now sets every input's
first buffer and every output's last one beside its pin, or beside the
partition under the pin, before repair. In the run below 2,275 were set,
75 of them beside a partition, and 49 outputs driven by tie cells kept their
place.

One leaf of the tree held three registers up to 83 um from its buffer, and
the farthest saw 80.3 ps of clock slew at TT. Registers more than 50 um
from their leaf buffer now move to the nearest leaf. Each partition's clock
pin is now balanced to the middle of the clock range of the top's registers
on its ports instead of the top's mean, and a hang chain may take up to six
buffers more than its length needs, which the walk engine's pin, 8 um from
its feed, had lacked (it stayed 29 ps early).

The top's synthesis database holds the partitions' masters as their LEFs
stood when it was written. It had been written before the walk engine's
last build, so the top's floorplan had placed a 71.28 um walk engine, and
sign-off's ``macros`` check found the view and the walk engine's LEF
apart. The database is now written again from the netlist before every
floorplan.

.. list-table:: Top, ``top-signoff-2`` against ``top-signoff-3``
   :header-rows: 1

   * - figure
     - first pass
     - second pass
   * - setup at SS
     - +49.3 ps
     - +47.3 ps
   * - hold at FF
     - -1.5 ps (5 host inputs)
     - +3.2 ps
   * - slew over 0.32 ns at SS
     - 24 pins, 0.411 ns
     - 4 pins, 0.3367 ns
   * - clock slew at TT
     - 80.3 ps
     - 28.5 ps
   * - port skew at SS
     - 21.4 ps
     - 21.5 ps
   * - IR drop VDD / VSS
     - 1.00% / 0.81%
     - 0.95% / 0.86%
   * - walk engine LEF against the top's view
     - differ
     - equal

The four slew pins left are the wires from host port buffers, now at the
pins, to entry registers that placement left in the middle of the die
(``u_entry.e0_data[36]``), and two repair buffers on the crossbar's update
nets. A further ECO stage put a buffer halfway along every net that the
ECO session's extraction read over 90% of the limit (126 nets, against
the 4 pins that sign-off reads over it), and routed them incrementally.
Its detailed route stopped on a pin that it had not touched::

    [ERROR DRT-1231] Pin u_exit.media_req_data\[476\]$_DFF_P_/D does not have access point

It is not in the flow. A second try would destroy the wires of such nets
too, as the router needs, and select nets by the slew report of sign-off.
Fencing the entry registers to the west end of the band, as the
specification's pipeline puts them, would remove the long wires instead.
