Elbert-RME integration notes
============================

Elbert-RME is the sub-page remap engine of the CXL memory expander. It takes
64-byte requests from the host link controller on its west edge and hands each
one to the media front end on its east edge eight cycles later, with a flash or
DRAM address, or marked unresolved with a completion to follow. It reads and
writes the page table in device DRAM through an AXI4 master and is configured
by firmware through an AXI4-Lite slave, both on the north edge.

The block is delivered as one hard block in ASAP7 with one clock input, one
supply pair and two synchronous resets. It holds the top ``rme``, four
copies of the bank partition ``rme_bank`` and the walk engine partition
``rme_walk``. Everything seen at the ports is specified in Elbert-RME
interface, and the floorplan, clocking, resets and power are derived in
Elbert-RME specification.

These notes describe release 1.1, which changes only the scan chains of the
top (see "Scan"), and the partitions are built as released. The measured
figures below come from release 1.1, built from commit b15f4b7 by one
``make signoff`` from a clean checkout, and name their runs. The sign-off
passed at every level (``bank-signoff-13``, ``walk-signoff-12`` and
``top-signoff-14``), and so did the release runs on the same databases
(``bank-release-7``, ``walk-release-6`` and ``top-release-5``), which give
the same figures as the sign-off runs wherever these notes quote one. Our
own checks in that build are run ``own-10``, and all of them passed, the
clock report at every partition boundary included. The partitions'
figures are those of release 1.0 (``bank-signoff-10``, ``walk-signoff-9``),
whose layouts they repeat.

Outline and pins
----------------

The die is 480 x 240 um (``top-signoff-14``), with the core at 0.216 to
479.784 um by 0.27 to 239.49 um. The banks sit in two rows above and below
a request band along the horizontal centre line, and the walk engine sits
on the north edge between the two upper banks.

.. list-table:: Pins by edge
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layers and pitch
     - neighbour
   * - west
     - ``host_req_``
     - 634
     - M4 and M6 in turn, one slot every 0.144 um
     - host link controller
   * - east
     - ``media_req_``, ``media_cpl_``, ``media_merge_``, ``media_mdone_``
     - 903
     - M4 and M6 in turn, one slot every 0.144 um
     - media front end
   * - north
     - ``dram_``
     - 682
     - M7, each pin right above the matching walk engine port
     - DRAM controller
   * - north
     - ``ctl_``
     - 108
     - M7, 0.256 um pitch, east of the ``dram_`` pins
     - control interconnect
   * - south
     - ``clk``, ``rst_n``, ``lite_phase``, ``scan_en``, ``scan_in[7:0]``,
       ``scan_out[7:0]``
     - 20
     - M7, 1.024 um pitch, ``clk`` on the die's vertical centre line
     - chip clock, reset and test

On the west and east edges the data and byte-enable bits stand byte by byte
at the same heights, centred on the request band, with bytes 0 to 31 below
the control pins and bytes 32 to 63 above them. Each bit of the request
therefore crosses the die in a straight line. The completion and merge pins
are on the east edge below the request pins. The neighbours should take
their pins in the same order, from the hand-off pin orders, so that the wide
buses cross the abutment straight. Every pin is 0.3 um deep.

From west to east the south pins are ``scan_in[0]`` to ``scan_in[7]``,
``scan_en``, ``rst_n``, ``clk``, ``lite_phase`` and ``scan_out[0]`` to
``scan_out[7]``, one every 1.024 um, with ``clk`` on the centre line. The
west and east pin orders are the same as in release 1.0.

The block routes signals up to M7 and carries its power mesh on M8 and M9.
Its abstract blocks M1 to M9 over the whole die, so chip wires are routed
round it.

Clocks
------

``clk`` is the only clock input. The other clock is made inside, and
nothing is asynchronous.

.. list-table:: Clocks
   :header-rows: 1

   * - name
     - kind
     - ``func``
     - ``shift``
     - use
   * - ``clk``
     - input port
     - 1.0 ns
     - 10 ns (100 MHz)
     - core clock of every level
   * - ``clk_lite``
     - clock gate after a divide-by-two register
     - 2.0 ns
     - 20 ns
     - ``ctl_`` ports and the registers
   * - ``lite_phase``
     - output, registered on ``clk``
     -
     -
     - high in the core cycle that ends with a ``clk_lite`` rising edge

The AXI4-Lite master must run from ``clk`` and move only in cycles where
``lite_phase`` is high, so that its edges are the block's ``clk_lite``
edges. During ``rst_n`` the divider's gate is held open,
``clk_lite`` runs at the core rate and ``lite_phase`` stays high.

The port budgets count from the mean clock arrival at the block's port
registers, so the neighbours' registers on those paths should be clocked at
that time. The chip's tree drives the ``clk`` pin and the block's tree
takes over from there. The hand-off Liberty views include that delay, and
the chip's tree must be balanced to the ``clk`` pin with it. The figures
below have a ``BUFx4_ASAP7_75t_R`` driving the pin, as in both modes of the
sign-off.

.. list-table:: Mean clock arrival from the ``clk`` pin (``top-signoff-14``)
   :header-rows: 1

   * - corner
     - ``clk``
     - ``clk_lite``
   * - SS
     - 422.1 ps
     - 431.1 ps
   * - TT
     - 324.8 ps
     - 324.9 ps
   * - FF
     - 270.8 ps
     - 266.7 ps

At SS every port register is within 18.3 ps of that mean on ``clk`` (1,916
registers) and within 22.8 ps on ``clk_lite`` (204 registers), in
``top-signoff-14``. Release 1.0's means were 436.0 and 459.1 ps at SS,
336.7 and 348.5 ps at TT and 281.3 and 286.9 ps at FF, so a chip tree
balanced to release 1.0 must be balanced again.

Resets
------

``rst_n`` is a synchronous active-low reset on ``clk`` and resets the whole
block, both clock domains included. ``ctl_aresetn`` is the synchronous
AXI4-Lite reset on ``clk_lite`` and resets the control domain alone, while
host traffic, walks and merges go on. Both together act as ``rst_n``. No
port accepts a transfer while the logic behind it is in reset.

The minimum lengths, the time from each reset to ready with the measured
figure for ``rst_n``, and the reset levels of the outputs are given in the
"Resets" section of Elbert-RME specification. What each port does during a
reset, and which registers ``ctl_aresetn`` keeps, is in the "Resets at the
ports" section of Elbert-RME interface. Most of the time from ``rst_n`` to
ready is the banks' sweep of 256 sets, which writes each cache word invalid
before ``host_req_ready`` rises. The time from ``ctl_aresetn`` to ready has
not been measured. After ``rst_n`` the free-frame list is empty and the
registers are at their reset values, and firmware must set the block up
again as listed below.

What the neighbours must do
---------------------------

``rst_n`` must be the same reset that the host link controller, the media
front end, the DRAM controller's port and the AXI4-Lite master receive. Each
neighbour must drop its side of the transfers outstanding at the reset, as
the interface's "Resets at the ports" section states.

After ``rst_n`` the block holds 32 media credits (``MEDIA_CREDITS``), and
the media front end must be able to take 32 requests before it returns any
credit.

.. list-table:: Rules for the neighbours
   :header-rows: 1

   * - neighbour
     - rules
   * - host link controller
     - Offers requests by valid and ready. Does not reuse a tag while an
       unresolved request with that tag waits for its completion.
   * - media front end
     - Executes requests, completions and merge commands in the order they
       leave the block. Merges the old flash line into the frame line on
       completions with ``media_cpl_fill`` set. Answers every merge command
       on ``media_mdone_`` with its id. Follows the credit rule above, and
       keeps a flash page named by a merge command readable until its
       release message (Elbert-RME interface, "Merge commands and flash page
       release").
   * - DRAM controller
     - Serves single-beat transfers of 4, 8 or 16 bytes on the 256-bit bus,
       completes the transfers of one ID in order, and returns the written
       data to a read that follows the write response for its address.
   * - AXI4-Lite master
     - Moves only on ``clk_lite`` edges, as "Clocks" explains, and is reset
       by ``ctl_aresetn`` and by ``rst_n``.
   * - firmware
     - Builds the tables in device DRAM, sets ``L1_BASE`` before the first
       request that can miss, keeps frames in the free-frame list, starts
       merges, and resets the block with ``rst_n`` after
       ``IRQ_STATUS.WRITE_FAIL``.

After ``rst_n`` the block sweeps its caches and raises ``host_req_ready``
by itself, without waiting for firmware. The chip must therefore hold the
host link back until firmware has done the following:

#. Write the level-1 and level-2 tables, and the line-map tables of split
   pages, into device DRAM.
#. Write ``L1_BASE_LO`` and ``L1_BASE_HI``.
#. Push free frames with ``FRAME_PUSH``, leaving room in the list as
   "Merges with a full free-frame list" below explains.
#. Set ``IRQ_ENABLE`` and wait for ``STATUS.READY``.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, and no power domains.
Its supply pins are the M9 straps of the top's mesh, 1.6 um wide and 10.8
um apart for each net, running north to south across the core.

.. list-table:: Power grid
   :header-rows: 1

   * - level
     - layers
   * - top
     - M1 and M2 rails, M5 straps 0.12 um wide at a 2.16 um pitch, and an
       M8 and M9 mesh of 1.6 um straps at a 10.8 um pitch for each net, with
       via stacks from M8 down to the partitions' M5 straps
   * - partitions
     - M1 and M2 rails and M5 straps, which also run over the SRAMs and are
       the partitions' supply pins

The shares of the static-drop limit between the levels are derived in the
"Power" section of Elbert-RME specification. The top's run takes each M9
pin shape as an ideal source along its whole length, and any drop up to
those straps and along them belongs to the chip. The drops of the two levels
add. The top's worst VDD point lies over a bank (``u_bank2``) and its worst
VSS point over the walk engine. On each rail that partition also has the
larger drop inside, so adding its worst point, which lies elsewhere in it,
to the top's gives an upper bound for the block.

.. list-table:: Static IR drop at SS
   :header-rows: 1

   * - level
     - share
     - VDD
     - VSS
     - run
   * - top, from the M9 pins to the partitions' straps
     - 1.2%
     - 0.91%
     - 0.79%
     - ``top-signoff-14``
   * - bank, inside
     - 0.8%
     - 0.79%
     - 0.39%
     - ``bank-signoff-10``
   * - walk engine, inside
     - 0.8%
     - 0.46%
     - 0.68%
     - ``walk-signoff-9``
   * - block, top and bank added on VDD, top and walk engine on VSS
     - 2%
     - 1.70%
     - 1.48%
     - ``top-signoff-14``, ``bank-signoff-10``, ``walk-signoff-9``
   * - left to the chip of the 2%
     -
     - 0.30%
     - 0.52%
     - ``top-signoff-14``, ``bank-signoff-10``, ``walk-signoff-9``

The block draws 161.5 mW at SS on the testbench's workload
(``top-signoff-14``), an estimate (see "Estimates").

Scan
----

The block has eight scan chains. Each runs from ``scan_in[k]`` to
``scan_out[k]`` and stays on one clock, so no lockup latch is needed. Every
chain enters through a head register of the top and leaves through a tail
register, which add two stages to the flip-flops that the chain holds. The
specification's "Scan chains" section describes them.

.. list-table:: Scan chains, stage counts as measured in run ``own-10``
   :header-rows: 1

   * - chain
     - ports
     - clock
     - holds
     - stages
     - shift time per pattern at 100 MHz
   * - 0 to 3
     - ``scan_in[0]`` to ``scan_in[3]``, ``scan_out[0]`` to ``scan_out[3]``
     - ``clk``
     - the chain of ``u_bank0`` to ``u_bank3``, 4,809 flip-flops each
     - 4,811 each
     - 48.11 us
   * - 4
     - ``scan_in[4]``, ``scan_out[4]``
     - ``clk``
     - the chain of ``u_walk``, 6,336 flip-flops
     - 6,338
     - 63.38 us
   * - 5
     - ``scan_in[5]``, ``scan_out[5]``
     - ``clk``
     - the top's ``clk`` flip-flops in the west half of the die, 3,803
     - 3,805
     - 38.05 us
   * - 6
     - ``scan_in[6]``, ``scan_out[6]``
     - ``clk``
     - the top's ``clk`` flip-flops in the east half of the die, 3,803
     - 3,805
     - 38.05 us
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``clk_lite``
     - the top's 230 ``clk_lite`` flip-flops
     - 232
     - 4.64 us (464 ``clk`` cycles)

The scan shift check (``make scan-shift``) measures every chain by shifting
a pattern through the final netlists and compares it with its expected
count. For chains 0 to 4 that is the partition's chain as released plus the
head and tail registers. The top stitches chains 5 and 6 itself and splits
its 7,606 ``clk`` flip-flops between them by location, and the check takes
their expected counts from the top's stitching report. In the first clean
run of release 1.1 (run ``own-10``, as in the first, ``own-9``) every chain measured its expected count,
as the table gives.

All chains shift together, and the longest, the walk engine's with 6,338
stages, sets the load time at 63.4 us. In release 1.0 one chain of 33,172
stages ran through all the partitions and the top's ``clk`` flip-flops, and
a load took 331.7 us.

The divider keeps running while ``scan_en`` is high, so chain 7 shifts only
on the ``clk`` edges that end a cycle with ``lite_phase`` high, and its 232
stages take 464 ``clk`` cycles. The ASAP7 scan flip-flop has only an
inverted output, so each scan stage inverts. The head and tail registers do
not.

In function mode every ``scan_out`` is 0 after each reset, as the "Other
ports" section of Elbert-RME interface states.

``scan_en`` is low in function and high in shift. The ``func`` constraints
hold it low, so no path from ``scan_en`` is timed at the core clock. The
``shift`` constraints put no case analysis on it, because OpenSTA passes no
clock edge through a clock gate whose ``SE`` is held high and would leave
every gated register untimed. Its paths to the scan flip-flops and to the
gates' ``SE`` pins are timed at the shift period against its budget instead.
It must change only between shift and capture, at the tester's pace,
and its pin has the same budget as the other south pins (450 ps in
``func``, 2.0 ns in ``shift``). In ``walk-signoff-9`` no pin of the walk
engine, the far loads of its input buffer included, is over the 0.32 ns
slew limit (the worst is 0.3013 ns at FF).

Port budgets
------------

The budget of each port, the driver and load that it assumes, and the share
left inside the block are given in the "Port timing" section of Elbert-RME
interface. The budgets count from the mean clock arrival at the port registers
that "Clocks" gives above. In ``top-signoff-14`` all ports met their budgets at
SS, TT and FF, and the worst port paths are below. The top's worst setup path
starts at ``media_merge_ready``. The hold margin on inputs at FF is only
3.0 ps on the host inputs, into the entry stage's registers, and 14.8 ps on
the ``dram_`` inputs, so the neighbours' registers must not be clocked
ahead of the reference edge by more than that. In release 1.0 the host
inputs had 15.2 ps and the ``media_`` inputs 12.7 ps.

.. list-table:: Worst port paths in ``func`` (``top-signoff-14``; the hold
   rows from the script of ``make top-port-hold`` on the same database,
   SPEF and SDC, run ``port-hold-1``, an OpenSTA session with
   ``report_checks -path_delay min -from`` each interface's inputs, which
   gives sign-off's worst hold at FF and its worst output hold to the
   printed digit)
   :header-rows: 1

   * - check
     - corner
     - slack
     - path
   * - input setup
     - SS
     - +30.7 ps
     - ``media_merge_ready`` into the merge queue
   * - output setup
     - SS
     - +58.4 ps
     - completion queue register to ``media_cpl_tag[8]``
   * - input hold, ``host_req_`` inputs
     - FF
     - +3.0 ps
     - ``host_req_addr[27]`` into the entry register ``u_entry.e0_page[15]``
   * - input hold, ``media_`` inputs
     - FF
     - +24.3 ps
     - into ``u_merge_done.mdone_flash_page[10]``
   * - input hold, ``dram_`` and ``ctl_`` inputs
     - FF
     - +14.8 ps and +27.2 ps
     - into the walk engine's ``dram_rid[1]`` and ``u_control.w_data[30]``
   * - output hold
     - FF
     - +45.7 ps
     - the tail register of chain 4 to ``scan_out[4]``

The flow's SDC sets the budgets with ``at_mean_arrival``, one of the
procedures that the sign-off tool installs (``/opt/signoff/sdc.tcl``), and a
tool that reads the flow's SDC must source them too. The hand-off SDC does
not need them.

Estimates
---------

The kit's SRAM and register file models (``fakeram_256x64``,
``fakeram_256x128``, ``fakeregfile_64x64``, ``fakeregfile_32x46``) have a
typical timing view only, and their power is what that view states plus a
fixed figure for each macro. Every figure that depends on them is an estimate:

* setup and hold on paths that start or end at a macro, in the bank
  (``bank-signoff-10``), the walk engine (``walk-signoff-9``) and flat timing
  across the levels (``own-10``), where the macro delays carry a 10% derate
  either way,
* the block's power, 161.5 mW at SS (``top-signoff-14``), with the 14 macros
  counted at 69.2 mW, which is 45.2 mW from their Liberty views and the
  specification's fixed 24 mW (``bank-signoff-10``, ``walk-signoff-9``),
* the static IR drop of each level in the table above, which that power
  drives.

Known behaviours
----------------

Fenced bank
~~~~~~~~~~~

A burst of writes that change the mapping of more pages of one bank than its
pending table has room for fences that bank (``STATUS.FENCED``). While any
bank is fenced, admission is closed for all banks. At the ports the fence
shows only as ``host_req_ready`` held low and as more unresolved requests.
Elbert-RME interface ("Fenced bank") gives the rules, and the specification
("Errors, scrubs and the fence") bounds the time to the lift once DRAM
answers.

While DRAM holds back write responses the fence lasts until they come. In
the testbench case ``fence_lift_bank0`` at a depth of 16,
``host_req_ready`` was high again 153 cycles after DRAM released its held
write responses (record ``runs/fence_lift.rst``). With the free-frame list
empty, the fence cannot lift until firmware pushes a frame or a merge
returns one, and admission stays closed for all banks meanwhile. Firmware
must therefore keep frames in the list.

Merges with a full free-frame list
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A firmware push is refused unless the list has room for it beyond the frames
that walks have taken and one for each merge in progress (Elbert-RME
interface, "Free-frame push against a merge return"). A merge's frame is
counted only once its merge is in progress. If firmware has filled the list
before that, the merge finds no room for its frame when it ends. It keeps the
frame, and with it the only merge context, until a split takes a frame from
the list, and further merge requests are refused with ``SLVERR`` meanwhile.
While nothing splits, merges stall. Firmware that runs merges should
therefore leave a place in the list for the frame that each one returns.

Hand-off views
--------------

``make handoff`` builds all views from the final databases that sign-off
reads and collects them in ``build/handoff/``, where ``MANIFEST`` lists each
file with its view, level, corner or mode and sha256.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the assembled layout with the partitions merged in (``rme.gds``), and
       the layout of each partition
   * - LEF
     - the block's abstract: outline, pins, obstructions and power pins
   * - Liberty
     - timing of the block's ports at the slow, typical and fast corner,
       each written in a separate session from the SDC without a driving
       cell
   * - netlist
     - the final Verilog netlist of each level, with its scan chains, and
       the synthesis netlist of each level (``*_noscan.v``). Scan flops are
       swapped in at the floorplan, so no placed netlist without scan exists.
   * - SPEF
     - extracted parasitics of each level, one file for each corner
       (ASAP7 has one set of RC rules)
   * - SDC
     - constraints of the ``func`` and ``shift`` modes of each level as
       sign-off reads them, with their comments, and with all variables
       and procedures written out, so that they source no other file
   * - port budgets
     - the outside share, hold bound and inside share of each partition
       port in each mode (``budgets/*.csv``)
   * - pin orders
     - the pins of each edge in order: west for the host link controller,
       east for the media front end, north for the AXI4 and AXI4-Lite
       ports, south for the clock, resets and scan
   * - partition abstracts
     - LEF and Liberty of ``rme_bank`` and ``rme_walk``, and each
       partition's register clock arrival against the slew at its ``clk``
       pin, at each corner

The port delays in the SDC count from the mean clock arrival at the port
registers. Sign-off refers them to a register clock pin at that arrival,
which differs by corner, so the hand-off SDC writes them against the
``clk`` port. A timer that propagates the clock through the netlist must
add the mean arrival at its corner to every input and output delay.

The SDC, the port budgets and the pin orders are also committed under
``handoff/``. ``make handoff-text`` builds just these from the floorplans,
and every level's sign-off run checks that the committed copies equal them.
After a change, ``make handoff-copy`` refreshes the copies.
