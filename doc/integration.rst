Elbert-RME integration notes
============================

Elbert-RME is delivered as one hard block of 480 x 240 um with a
single clock input, a single supply and two synchronous resets. It abuts
the host link controller on its west edge and the media front end on its
east edge, and its AXI4 master and AXI4-Lite slave leave on the north edge
toward the DRAM controller and the control interconnect. Everything seen at
the ports is specified in Elbert-RME interface, and the floorplan, clocking,
resets and power are derived in Elbert-RME specification.

Views
-----

``make handoff`` builds all views from a clean checkout with the installed
tools and collects them in ``build/handoff/``.

.. list-table:: Hand-off views
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the assembled layout, partitions included
   * - LEF
     - the block's abstract: outline, pins, obstructions and power pins
   * - Liberty
     - timing of the block's ports at the slow, typical and fast corner,
       each written in a session of its own from the SDC without a driving
       cell
   * - netlist
     - the final Verilog netlist of every level
   * - SPEF
     - extracted parasitics of every level (one set of RC rules serves
       every corner)
   * - SDC
     - constraints of the ``func`` and ``shift`` modes of every level; the
       port budgets are set with ``at_mean_arrival`` from the sign-off
       tool's SDC helpers (``/opt/signoff/sdc.tcl``), which the reading
       tool must source
   * - pin orders
     - the order of the west pins for the host link controller and of the
       east pins for the media front end
   * - partition abstracts
     - LEF and Liberty of ``rme_bank`` and ``rme_walk``

Placement and routing
---------------------

The pins follow the neighbours. ``host_req_`` is on the west edge,
``media_`` on the east edge, ``dram_`` on the north edge over the walk
engine with ``ctl_`` east of it, and ``clk``, ``rst_n``, ``lite_phase`` and
the scan pins on the south edge with ``clk`` at the centre line. The
neighbours' pins should follow the handed-over pin orders so that the wide
buses cross the abutment straight.

The block routes signals up to M7 and carries its power mesh on M8 and M9,
so chip signals are routed round it rather than over it.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, with pins on its M9
mesh, and no power domains. Its static IR budget of 2% per rail at the slow
corner counts from those pins. Any drop in the chip's grid before the pins
is the chip's own and must be added to it when the chip is checked.

Clock
-----

``clk`` is the only clock input. ``clk_lite`` is made inside the block, so
a neighbour on ``clk_lite`` (the AXI4-Lite master) runs from ``clk`` and
moves only in cycles where ``lite_phase`` is high. The Liberty view carries
the block's own clock insertion delay to its port registers, and the chip's
tree must be balanced to the ``clk`` pin with that delay included. The port
budgets in Elbert-RME interface count from the mean clock arrival at those
port registers.

Resets
------

``rst_n`` must be the same synchronous reset that the host link controller,
the media front end and the DRAM controller's port receive, because the
block drops all transfers and credits in flight when it is reset and
expects its neighbours to do the same. It must meet the minimum length in
the specification's "Resets" section. ``ctl_aresetn`` is the reset of the
AXI4-Lite master and changes only with ``clk_lite`` edges.

Scan
----

There are two chains: ``scan_in[0]`` to ``scan_out[0]`` through the
registers on ``clk``, and ``scan_in[1]`` to ``scan_out[1]`` through those on
``clk_lite``. ``scan_en`` must be low in function. Shift runs at 100 MHz.

Chain 0 runs through the top's own ``clk`` registers and then through each
partition's chain (four banks and the walk engine). Chain 1 shifts only on
the ``clk`` edges that end a cycle with ``lite_phase`` high, because the
``clk_lite`` divider stays outside the chains and keeps running while
``scan_en`` is high. ASAP7's scan flip-flop has only an inverted output, so
every stage inverts. The lengths of both chains are read from the final
netlists by ``make scan-shift``, which also shifts a pattern through them.

Neighbours
----------

The block relies on its neighbours for the rules below. Each is stated in
full in Elbert-RME interface.

.. list-table:: Rules for the neighbours
   :header-rows: 1

   * - neighbour
     - rules
   * - host link controller
     - A tag is not reused while an unresolved request with that tag waits
       for its completion.
   * - media front end
     - Executes requests, completions and merge commands in the order they
       leave the block. Returns at most one credit per request. Merges the old
       flash line on completions with ``media_cpl_fill`` set. Keeps a merged
       flash page readable until its release message. Answers each merge
       command on ``media_mdone_``.
   * - DRAM controller
     - Serves single-beat narrow transfers, completes transfers of one ID
       in order, and returns written data to a read that follows the write
       response.
   * - firmware
     - Builds the tables in device DRAM, sets ``L1_BASE``, keeps the
       free-frame list supplied, and starts merges.

Bring-up
--------

After ``rst_n`` the block sweeps its caches and raises ``host_req_ready`` on
its own, without waiting for firmware. The chip must therefore hold the host
link back until firmware has done the following:

#. Write the level-1 and level-2 tables, and the line-map tables of split
   pages, into device DRAM.
#. Write ``L1_BASE_LO`` and ``L1_BASE_HI``.
#. Push free frames with ``FRAME_PUSH`` until ``STATUS.FREE_FRAMES`` reads
   the number wanted (32 at most).
#. Set ``IRQ_ENABLE``, and wait for ``STATUS.READY``.

In operation, firmware keeps frames in the free-frame list so that splits
do not wait, and writes ``MERGE`` for pages that it chooses to fold back
into flash, trying again after ``SLVERR``. A merge returns its frame to the
list by itself. On ``IRQ_STATUS.WRITE_FAIL`` it reads
``FAILED_PAGE`` and resets the block and its neighbours with ``rst_n``,
because the table in DRAM no longer matches the block's mappings.
