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

The top
-------

On the clean build's placed top (86c171a), through the tree and global
route, the estimate at TT with the top's RC found 37 tree pins over 60 ps.
The worst was ``register_tree_delay_1/A`` (82.8 ps): the flow put all three
of the register tree's delay buffers at the head of the tree, so the clock
port's wire ran 122 um to the first. The clk_regs branch nets carried 9 to
19 leaf buffers each, and one clk_lite branch net six leaf buffers across
175 um.

.. list-table::
   :header-rows: 1

   * - top tree
     - tree pins over 60 ps
     - worst pin
     - setup SS / hold FF at global route
   * - as built by 86c171a
     - 37
     - ``register_tree_delay_1/A`` 82.8 ps
     - +15.5 / +13.7 ps
   * - delay buffers spread from the port, clk nets split (trial A)
     - 17
     - ``clkbuf_leaf_15_clk_lite/A`` 78.0 ps
     - +15.4 / +13.7 ps
   * - and clk_lite nets split at 80 um as well (trial B, 6e01b7e)
     - 17
     - ``clkbuf_1_1__f_clk_lite_split2/A`` 79.0 ps
     - +15.8 / +13.7 ps

Trial B moves the far clk_lite leaves' slew onto the input of the copy that
now feeds them. The other pins still over are the clk_lite gate's output and
the tree's root buffer (65.8 and 66.1 ps, behind the ICGx1 that the RTL
places), leaf inputs of the south-west clk_regs branch (62 to 67 ps) and the
inputs of some copies (60 to 64 ps). The top's tree has not met the bar and
none of these trees has been routed.

Routed, clean build on 6e01b7e
------------------------------

The build started from an empty folder on 2be4832 and went on from 6e01b7e
at the tree stage: the bank's stages kept their keys, and the walk engine
and the top were built from the tree on. ``make clock-slew`` on its final
layouts, at TT:

.. list-table::
   :header-rows: 1

   * - level
     - tree pins
     - over 60 ps
     - worst pin
   * - ``rme_bank``
     - 5,889
     - 0
     - ``sram_clock_buffer_1/A`` 53.0 ps
   * - ``rme_walk``, split
     - 7,964
     - 0
     - ``u_queue.wait_page[330]$_DFFE_PP_/CLK`` 45.2 ps (87.5 ps before)
   * - ``rme``, flat with the partitions
     - 9,590 of its own
     - 4
     - ``clkbuf_5_2_0_clk_regs_late/A`` 71.5 ps

The four top pins over the bar are the inputs of one branch buffer, its two
copies and the late-leaf clone that the balancing step added on the same
input net (63.3 to 71.5 ps). The split loads that net with three more
BUFx24 inputs, and the clone a fourth. The bank and the walk engine passed
sign-off on this build (SIGNOFF PASS, 29 checks each). The top's tree still
misses the bar.

Release build on 29c47b2
------------------------

The clean build of release 1.2 (``release_1.2.rst``) added two steps to the
top's tree, both found on its own tree stage with the estimate that the
trials used (placement parasitics, TT, every input pin on a clock net):

- Feed nets of more than three branch buffers are split in groups of at
  most three, repeated up the tree (FLW 957): 22 buffers for 15 nets in
  three passes. The branch that failed on 6e01b7e, ``clkbuf_5_2_0_clk_regs``
  with its two copies and its late clone, read 16.8 to 24.0 ps.
- The ``clk_lite`` gate's ICGx1 drove the tree's root buffer 40 um away,
  whose input read 74.2 ps, the only pin over the bar. A BUFx4 beside the
  gate now drives it (FLW 958): 24.8 ps at the root's input, with the
  root's loads at 19 to 28 ps. Moving the root to the gate left those
  loads at 62 to 76 ps.

With both, the top's tree stage read no pin over 60 ps, the worst
``clkbuf_leaf_9_clk_lite/A`` at 59.7 ps, and the same after global route.

The walk engine was built on this commit with its own flow unchanged, and
``make clock-slew-rme_walk`` on its routed layout fails: 2 of 7,913 tree
pins over the bar, ``clkbuf_3_0_0_clk/A`` at 65.0 ps and
``clkbuf_3_0_0_clk_split1/A`` at 64.0 ps. Both hang on
``clknet_1_0_0_clk``, which one BUFx24 drives into nine BUFx24 inputs: four
branch buffers and five copies from the branch split. This is the top's
fault of 6e01b7e, in the walk engine's new placement; the top's feed-net
split is not in the walk engine's flow. The same estimate had read 40.1 ps
at worst on the walk engine's tree stage, with the top's wire settings,
which do not fit a partition routed on M2 to M5. Sign-off's clock slew,
which judges the register pins, passes at the walk engine.
