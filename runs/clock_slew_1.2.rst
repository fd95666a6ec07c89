Clock slew at every tree pin
============================

The specification holds clock slew to 60 ps at TT at every pin of the clock
tree, clock gates included. Sign-off checks it at register clock pins only,
and our clock report listed the worst tree pin at SS and FF without a bar.
``make clock-slew`` (``flow/checks/clock_slew.tcl``) now walks each level's
tree from the clock source at TT on the final netlist and SPEF and fails on
any pin over 60 ps. Its self-test makes the bank's clock entry net twenty
times as resistive and must fail (``clkbuf_0_clk/A`` 458.4 ps).

First readings
--------------

.. list-table::
   :header-rows: 1

   * - build
     - level
     - tree pins
     - over 60 ps
     - worst pin at TT
   * - trial on 09704dc, routed
     - ``rme_bank``
     - 5,889
     - 0
     - ``sram_clock_buffer_1/A`` 53.1 ps
   * - trial on 09704dc, routed
     - ``rme_walk``
     - 7,860
     - 15
     - ``clkbuf_leaf_91_clk/A`` 85.4 ps
   * - clean build on 86c171a, routed
     - ``rme_bank``
     - 5,889
     - 0
     - ``sram_clock_buffer_1/A`` 53.0 ps
   * - clean build on 86c171a, routed
     - ``rme_walk``
     - 7,928
     - 22
     - ``clkbuf_leaf_1_clk_regs/A`` 87.5 ps

The walk engine's worst pins are the inputs of leaf buffers. The tree
builder stops its H-tree at about 15 sinks a region, and on the walk
engine's 168.9 um outline each last branch buffer (BUFx24) drove 13 to 18
BUFx24 leaf buffers spread over about 50 by 30 um, for example
``clkbuf_3_4_0_clk`` with 13 leaf buffers and a dummy load. Limiting the
characterization slew (``configure_cts_characterization -max_slew``) or the
design's fanout before the tree left the topology unchanged ("Max number of
sinks is 15" in both trials), so the fix is made on the built tree.

Split branch nets
-----------------

After the tree, ``flow/rme_walk/clock_split.tcl`` divides the leaf buffers
of each branch net with more than eight of them into groups of at most eight
along the net's longer side. A copy of the branch buffer drives each extra
group from the same input net, and each buffer stands halfway between the
branch point and its group's centre. Placing the copies at their groups'
centres instead moved the slew up to the input net (78.9 ps at a copy's
input on the platform's clock RC).

The global-route estimate agreed with the routed result within 7% on the
walk engine (91.4 against 85.4 ps on the trial build), so the split was
judged there, on the clean build's placed walk engine (86c171a), at TT with
the flow's RC:

.. list-table::
   :header-rows: 1

   * - tree
     - branch nets split
     - tree pins over 60 ps
     - worst pin
     - setup SS / hold FF at global route
   * - as built by 86c171a
     - 0
     - 46
     - ``sram_clock_buffer_1/A`` 101.8 ps
     - +15.3 / +13.7 ps
   * - split (3fd4e4a)
     - 16 (18 buffers)
     - 0
     - ``clkbuf_0_clk/A`` 50.2 ps
     - +14.4 / +13.4 ps

The split has not yet been routed or signed off. The clean build on 86c171a
carries the old tree, and its routed walk engine fails ``make clock-slew``
as the table above shows (101.8 ps at global route, 87.5 ps routed).
