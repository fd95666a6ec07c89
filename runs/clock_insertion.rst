Partition insertion delay: views against flat timing
====================================================

Our clock report (run ``own-3``) failed at 51.8 ps against its 50 ps bar,
from the top's reset register into a reset register of ``u_bank3`` at SS.
Read flat, the banks' registers stood 13 to 37 ps after the top's port
registers, while the top's flow, timing the banks by their Liberty views,
put them within 9 ps.

Cause
-----

The top's tree hangs each partition's ``clk`` pin early by the partition's
insertion delay, and took that delay as the midpoint of the view's
``min_clock_tree_path`` and ``max_clock_tree_path``. Those two are the
earliest and the latest sink at an ideal clock edge, and the earliest sink
of a bank is an SRAM (``u_way1.u_macro/clk``). In OpenSTA on the bank's
netlist and SPEF, ``write_timing_model`` gives 136.27 and 175.53 ps at SS,
a midpoint of 155.9 ps, while the bank's registers average 165.2 ps. The
slew at the pin adds more. The view assumes an ideal edge, but the top's
chain gives the pin 15 to 36 ps, and register insertion grows about 3 ps for
every 10 ps of slew (165.2 ps at 0, 171.0 at 20, 175.6 at 40). Together
these put each bank 15 to 18 ps early at both corners. The driving cell was
ruled out, because the views are written from an SDC without
``set_driving_cell`` and views written again came out byte for byte the
same.

The table gives register means less the top's register mean of 457.4 ps,
measured on the ``top-signoff-4`` database at SS (ps):

.. list-table::
   :header-rows: 1

   * - partition
     - flow as it stood
     - flow with the table
     - flat
   * - ``u_bank0``
     - +0.8
     - +19.7
     - +19.1
   * - ``u_bank1``
     - +16.9
     - +32.6
     - +31.3
   * - ``u_bank2``
     - -0.7
     - +15.7
     - +14.7
   * - ``u_bank3``
     - +19.3
     - +35.4
     - +34.2
   * - ``u_walk``
     - +6.3
     - +4.6
     - +3.9

At FF the flow with the table agrees with flat timing within 0.7 ps.

Fix
---

Each partition's abstract now writes a table of its registers' clock
arrival (earliest, mean, latest) against the slew at ``clk``, one corner a
session beside the views. The top's hang chains aim at the port registers'
centre less the table's mean read at the slew that the chain itself gives
the pin, and the chain is built again after each try. On the CTS stage of a
copy of the top (old views and tables, 24 minutes at 4 threads) the
partitions then stood -13.4 to +3.9 ps from the top's register mean at SS,
against +8.0 to +22.1 ps for the old tree read with the new model. The cost
is about 22 ps more latency at the top's registers, one more delay buffer on
the register tree.

A second gap remains, which this change does not close. Between the CTS
stage's placement estimates and the routed SPEF, the top's trunk reads 6 to
14 ps differently at SS (the routed trunk nets carry 0.107 fF/um against
the 0.172 of the M5 estimate). The skew after routing was measured in the
clean run (``own-4``) and is given in the README.
