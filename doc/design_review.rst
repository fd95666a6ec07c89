Elbert-RME design review
========================

The architecture was reviewed against its requirements before any design
work, by working concrete cases through it. Every row but DR-28 is a fault
shown with a failing case, and the specification contains its fix. DR-1
to DR-15 come from the review of the first plan and DR-17 to DR-21 from the
review of the changed architecture. DR-16 and DR-22 to DR-25 were found
while the specification was written and tested. DR-26 to DR-28 come from the
review of the admission rule of DR-25. The specification and the interface
carry the fixes of DR-26 and DR-27, and DR-28 lists the cases of that review
that found no fault. DR-29 and DR-30 come from the review of the scan chains
of release 1.1, and the integration notes also carry the fix of DR-30.
DR-31 to DR-35 come from the review of the power and area recovery of
release 1.2.

The last column names the testbench run (``+test=NAME``), check or layout
run that contains the case. A run marked planned does not exist yet.

.. list-table:: Findings
   :header-rows: 1
   :widths: 6 30 7 32 25

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - DR-1
     - A write of line 5 opens a split and a read of line 5 follows one
       cycle later. The read matches a pending entry that tracks only
       writes and leaves resolved to flash, older than the write. After the
       commit a read of the frame can also overtake the write's completion
       while ``media_cpl_`` is stalled.
     - high
     - Pending entries keep a mask of lines with waiting writes, and reads
       of those lines wait too. All waiting completions are sent and taken
       before the commit. The media front end executes in leaving order.
     - ``+test=splits``: a read right behind a write of one line at 1 to
       12 cycles with ``media_cpl_ready`` held low
   * - DR-2
     - A write resolves to frame line 3 and leaves at E8. A merge command
       issued two cycles later takes a short path to the east edge and
       leaves first, so the new flash page holds the old line.
     - high
     - A merge opens with an update in the pipeline, and its command leaves
       no earlier than ``ECHO_TO_EXIT`` cycles after that update's echo.
       Writes during the merge wait.
     - ``+test=merges``: writes to lines in the frame in the cycles around
       a merge's start
   * - DR-3
     - Reads of a cold page that read the set before the fill reach E5
       after the walk has closed. They join nothing, so their tags never
       complete, or a second walk fills the page into the other way.
     - high
     - The bank's E5 output goes to the walk engine in pipeline order with
       an echo of every update, and a walk closes only at its fill's echo.
       Records of an owned page are linked to its context.
     - ``+test=walks``: a read stream to cold pages across the fill's
       slot
   * - DR-4
     - Writes to lines 0, 1 and 2 of a flash page. A retirement keyed by
       page frees the entry while a later change is in flight, and a commit
       writes map {0, 2} over {0, 1}. Table writes of one record under two
       AXI IDs can also land out of order.
     - high
     - One context owns a page until its last table write is acknowledged.
       A commit sets the bit of every completed write, retirements carry
       the entry's sequence number, and one page uses one AXI ID.
     - ``+test=walks``: read then write of a cold page. ``+test=splits``:
       writes of every line in sequence, a write of a new line between a
       commit and its acknowledgement
   * - DR-5
     - A write with byte enables ``0xFF`` to flash line 5 moves the line
       to the frame with only bytes 0 to 7 written. Bytes 8 to 63 are
       undefined for later reads and for the merge.
     - high
     - The completion carries the flash line as well
       (``media_cpl_fill``), and the media front end merges it under the
       byte enables.
     - ``+test=splits``: partial writes to flash lines, read back whole
   * - DR-6
     - Lookups reserved pending entries at admission, seen 8 cycles late.
       At depth 8 one open miss cuts a one-bank hit stream to 7 requests in
       8 cycles, and allocating updates were not counted, so the table
       could overflow.
     - medium
     - Admission ignores pending-table occupancy. The walk engine allocates
       and retires entries through updates. Since DR-16 a change also
       allocates a hold entry, and a bank short of entries fences instead
       of stalling.
     - ``+test=workload``: hits to bank 0 while its pending table holds
       open splits, throughput measured
   * - DR-7
     - A lookup corrects a single error in a way word, and the page's split
       commits three cycles later. The scrub writes the old unsplit word
       back after that, and frame lines are read from flash.
     - medium
     - A scrub writes the word invalid with correct check bits and does not
       write data back. A double error is a miss.
     - ``+test=banks``: a scrub racing a commit of the same page
   * - DR-8
     - The direct-mapped line-map cache kept the old frame and map after a
       merge commit, and a later split wrote only the way word, so lines
       went to the old frame.
     - medium
     - A split page's fill or commit writes its way and line-map words in
       one slot. A merge commit writes the line map invalid. A way hit with
       a line-map miss is a partial miss that reads only the record.
     - ``+test=walks``: two split pages in one set of one bank in turn.
       ``+test=merges``: a merge, writes that split the page again, a
       second merge
   * - DR-9
     - Firmware keeps the 32-frame list full. A finished merge has nowhere
       to return its frame, and 12 such merges stop all walks.
     - medium
     - Pushes are refused with ``SLVERR`` unless the list has room beyond
       the frames that walks have taken and one for each merge in flight,
       and returns take the write port first.
     - ``+test=merges``: a full free-frame list, pushes refused, a merge
       still returns its frame
   * - DR-10
     - Nothing writes the cache SRAMs after reset, and about a quarter of
       random words decode as valid. A bank that leaves reset two cycles
       after the top drops the first request while its data leaves.
     - high
     - Each bank writes all 256 sets invalid after reset, ``rst_n`` reaches
       every level through the same number of stages, and
       ``host_req_ready`` waits for all partitions.
     - ``+test=resets``: an access in the first cycle after each reset.
       ``make reset-x``: from every register unknown, each reset alone and
       both together, no valid, ready or interrupt output is unknown after
       the release, and the first accesses leave with known fields.
   * - DR-11
     - No reset of the divided clock works. An unreset divider leaves
       ``clk_lite`` unknown, a stopped ``clk_lite`` leaves control unreset
       when both resets end on one edge, and an open gate without a control
       reset takes one frame push on two core edges, giving two splits one
       frame.
     - high
     - ``rst_n`` resets both domains and holds the gate open.
       ``ctl_aresetn`` resets the control domain alone. The specification
       gives each reset's minimum length.
     - ``+test=resets``: each reset alone in mid-traffic, both released on
       one edge, a register access in the first cycle after each.
       ``make reset-x``: the divider and the control domain leave every
       reset with known outputs, ``ctl_aresetn`` alone included.
   * - DR-12
     - A split's table write returns ``SLVERR`` and its entry retires.
       After eviction a walk reads the old unsplit entry. Holding entries
       forever instead let about ten errors close admission.
     - medium
     - Bounded retries, then the entry keeps forwarding, is marked failed
       and raises ``ctl_irq``, and the block must be reset. A failed table
       read completes with ``STATUS_ERROR`` and fills nothing.
     - ``+test=errors``: ``SLVERR`` on table reads, once on a table write,
       and on every try of a table write
   * - DR-13
     - Two 42 um macros and one 84 um macro stack to 168 um in a 90 um
       bank. As two columns on one side, the outer column's 267 pins escape
       round the inner column through about 3 um.
     - medium
     - The 256x128 stands on one side edge and the two 256x64 on the
       other, pin edges facing across the logic, with every bank port on
       the band edge.
     - planned run: the bank's floorplan and global route, with congestion
       at the macro pin edges in its run record
   * - DR-14
     - A partition's own run feeds each M5 pin along its whole length, and
       the top sees the partition as one load. With M8 crossings 50 um
       apart, a 0.12 um strap under the 256x128 drops about 7 mV (1.1%)
       that neither run counts.
     - high
     - A partition's drop is computed with its sources where the top's via
       stacks land on its M5 straps.
     - run ``walk-ir-probe``, which reads the walk engine's drop with
       those sources and with the old ones, and the bank's drop read with
       those sources on the ``bank-signoff-7`` database (record
       ``runs/walk_ir.rst``)
   * - DR-15
     - A one-cycle DRAM error event falls in a core cycle without a
       ``clk_lite`` edge and is lost. A frame push strobe one ``clk_lite``
       cycle long is taken twice by the walk engine.
     - medium
     - Control makes every crossing itself, with one-cycle strobes on
       ``clk`` and events held until read, so every partition port is on
       ``clk``.
     - ``+test=resets``: a frame push crossing to ``clk`` in each cycle.
       ``+test=banks``: ECC events in both ``clk_lite`` phases, counted
   * - DR-16
     - The DR-6 fix undid DR-1. A read of line 5 one cycle behind a write
       of line 5 to an unsplit cached page resolves to flash before the
       walk engine can open the split.
     - high
     - A change allocates a hold entry at E5 that masks its line, a bank
       short of entries fences, and a new split entry masks every line.
     - ``+test=splits``: a read right behind a write of the same line of
       an unsplit cached page at 1 to 12 cycles
   * - DR-17
     - A write of line 5 arrives just before a split's commit. The commit
       maps line 5 to the frame before the write's data has got there, and
       a following read of line 5 gets old data.
     - high
     - A commit names the last completed wait (``up_wseq``). If a later
       access has waited, the entry keeps its mask and state until a
       further commit.
     - ``+test=splits``: two writes of line 5 just before a commit, then a
       read
   * - DR-18
     - Writes that enter just before a split opens are missing from its
       wait mask, so reads of their lines resolve to the new mapping before
       the writes complete.
     - high
     - Hold entries gather the mask from the first change, and a new split
       entry masks every line.
     - ``+test=splits``: writes entering just before a split opens, then
       reads of their lines with ``media_cpl_`` stalled
   * - DR-19
     - After a merge nothing tells the flash controller when the old flash
       page is free. Reclaimed at the merge's done, it is erased under
       reads already resolved to it.
     - high
     - A release message on ``media_merge_`` follows ``ECHO_TO_EXIT`` cycles
       after the commit's echo, once those reads have left.
     - ``+test=merges``: reads of a page racing the end of its merge
   * - DR-20
     - After ``rst_n``, responses to DRAM reads issued before the reset
       answer new walks with the same ID and fill wrong mappings.
     - high
     - ``rst_n`` is also the reset of the host link controller, the media
       front end and the DRAM controller's port, and every transfer in
       flight is dropped on both sides.
     - ``+test=resets``: ``rst_n`` with table reads outstanding
   * - DR-21
     - Splits waiting for frames hold all 12 walk contexts, so no merge can
       start to free a frame and the block hangs.
     - high
     - A write's walk takes a context only with a frame reserved, one
       context is kept for merges, and each bank keeps one pending entry
       free for the walk engine.
     - ``+test=merges``: no free frame, writes to unsplit pages wait, then
       a merge frees one
   * - DR-22
     - A walk fills a page while an access that missed still waits for its
       completion. A read of the same line hits after the fill and leaves
       resolved ahead of the waiting write's completion, or a later write
       hits and overtakes a waiting read.
     - high
     - Every walk opens a pending entry that masks every line before it
       serves anything, and writes the cache only in its commit, after
       every completion has been taken. The walk engine keeps one
       allocating open in flight per bank, so the open always finds its
       entry.
     - ``+test=walks``: a write miss, then reads of the same line across
       the walk
   * - DR-23
     - A page read or written every few cycles while its walk runs. Each
       commit or retire finds a newer wait than the last completion, fails,
       and the walk never closes.
     - high
     - After two failures in a row the walk engine pushes a drain, which
       closes admission until the repeated commit or retire has entered the
       pipeline.
     - ``+test=walks``: 600 reads at one per cycle to a cold page.
       ``+test=merges``: a merge of a page read every 1, 3 and 5 cycles
   * - DR-24
     - A write misses in a fenced bank and is still on its way to the walk
       engine when the unfence lands. A read of the same line then hits and
       overtakes it.
     - medium
     - The unfence carries the number of fenced hits, reads and writes,
       that the walk engine has seen, and the bank clears its fence only
       when its count matches. Counting writes alone let a fenced read be
       overtaken by a later write (found by the walk engine's unit testbench
       at depth 4).
     - ``+test=random +seed=9 +heavy``: a bank fenced under writes
   * - DR-25
     - Changes to more pages of one bank than its table holds fence it while
       DRAM holds back write responses. After DRAM answers, hits keep coming
       to twelve cached pages of that bank. Each one becomes a miss that must
       be opened before the unfence, and the fence holds for as long as the
       traffic lasts (at depths 8, 11 and 16).
     - high
     - Admission is closed while any bank is fenced, so the pages to open
       are those already in the walk engine and the fence lifts within a
       bound.
     - ``+test=cases``: ``fence_lift_bank0``, also run alone at depth 8
   * - DR-26
     - The bound of DR-25 counts 64 completions at one a cycle and each
       table access at the DRAM's 16 cycles. The walk engine has four
       completion credits, and each comes back 7 cycles after it is taken,
       so 64 completions need at least 112 cycles. Each table access also
       passes the walk engine's select, read and execute stages, the
       address handshake and the response register, about 22 cycles in all.
       Corrected for these two alone, the table's worst case is 999 cycles
       instead of 831, so it no longer shows the bound of 1,000. The
       testbench checks the bound only with a DRAM that answers in 2 to 6
       cycles.
     - low
     - Derive the bound again with the walk engine's own stages and credit
       loops, and state its margin. Let a case set the DRAM latency, and
       run ``fence_lift_bank0`` at the 16 cycles that the bound assumes.
       Take the rise of ``host_req_ready`` as the lift in ``wait unfence``,
       because a fence that lifts and comes back can be missed by the
       ``STATUS`` polls (at depth 8, 91 cycles against 482).
     - ``+test=cases``: ``fence_lift_bank0_dram16``, the traffic of
       ``fence_lift_bank0`` with every table access answered after 16
       cycles, at depth 16 and in the bench run alone at depth 8. In run
       ``dr-bench-1`` (depth 16) ``host_req_ready`` rose 175 cycles after
       the release and ``STATUS`` read unfenced at 178, and in run
       ``dr-cover-1`` (depth 8) at 116 and 236. Bank 0 and bank 1 fenced
       together at 16 cycles has no case yet (by hand, 175 cycles at
       depth 8).
   * - DR-27
     - The free-frame list is empty and firmware pushes nothing. Writes to
       16 unsplit cached pages of bank 0 take all 11 walk contexts, which
       wait for frames, and the pending table fills until the bank fences.
       The pages that the fence exposed wait for a context, so the fence
       cannot lift, and with DR-25 ``host_req_ready`` stays low for every
       bank. A read of a cached page of bank 1 waited 3,196 cycles, until
       firmware pushed frames. Before DR-25 the same read was taken within
       40 cycles. The bound of DR-25 assumes a list that is not empty, and
       the interface says only that the waiting writes and those behind
       them on the same page wait.
     - medium
     - State in the interface ("Fenced bank" and "Waiting for a frame")
       that a fence can outlast the bound while the list is empty, and that
       admission then stays closed for all banks until firmware pushes a
       frame or a merge returns one, so firmware must keep frames in the
       list.
     - ``+test=cases``: ``fence_no_frames``, which fences bank 0 with the
       list empty and checks that the bank stays fenced and a read of a
       cached page of bank 1 is still not taken 2,000 cycles later, and
       that every request completes and the fence lifts once frames are
       pushed. It passed in run ``dr-bench-1``.
   * - DR-28
     - No fault found in these cases. In a drain during a fence, both closures
       feed one register, the drain's window ends when its owner's commit or
       retire enters E1, which needs only that owner's completions, and no
       unfence is pushed while the drain holds the update port, so neither
       closure waits for the other. The fencing change reaches E5 at cycle t,
       ``st_fenced`` is registered again at t+1, and ``host_req_ready`` is low
       from t+2, so up to seven later requests are admitted and meet the fence.
       Each one that hits in the fenced bank is counted there and in the walk
       engine, and an unfence pushed before the last one arrives carries a
       smaller count, is refused and is pushed again. An update bubble in the
       cycle the fence rises or falls only adds a low cycle, because the bubble
       logic reads ``host_req_ready`` itself, and with admission closed every
       update enters E1 in the next cycle. Two banks fenced together keep
       admission closed until both lift. A fence that comes back after it lifts
       needs a request admitted after the lift, so each reopening admits at
       least one. Completion and update credits, miss-queue room and media
       credits do not wait for admission, and no completion that the lift needs
       can wait behind it. Only a change without room sets the fence. Scrubs,
       ECC errors and table errors do not, and the workload run with the rule
       gave 8 cycles and 64.0 GB/s.
     - none
     - none needed
     - ``+test=cases``: ``fence_lift_bank0``, and by hand the same case
       with bank 0 and bank 1 fenced at depth 8. The refused unfence and its
       second push at the walk engine's ports: ``rme_walk_tb
       +test=unfence``. The protocol models do not
       close admission on a fence. With that rule added, the message model
       passes with 11,606,589 states, and the pipeline model is unchanged
       because at its size the fence never rises while a request is still
       to come.
   * - DR-29
     - Chains 0 to 4 end in a top register that loads the partition's
       ``scan_out`` pin every cycle. That pin is the last flip-flop of the
       released chain, which can be a band-edge port register without
       reset. After ``rst_n`` no request is taken until every bank has
       swept its sets, so the register and ``scan_out[k]`` stay unknown
       and the four-state reset check fails.
     - medium
     - The tail register of every chain loads only while ``scan_en`` is
       high and is cleared by reset otherwise, chain 7's by ``rst_n`` or
       ``ctl_aresetn``. Every ``scan_out`` is then 0 in function mode
       after every reset.
     - ``make reset-x``: all eight ``scan_out`` ports read after each
       reset, with each partition's ``scan_out`` unknown after reset.
       ``make reset-x-selftest``: the tail registers load every cycle
       without reset, and the check must fail. ``rme_tb``: ``scan_out``
       stays 0 in every functional run
   * - DR-30
     - The top is stitched against the partitions' abstracts, so its
       stitching counts only its own registers on chains 0 to 4 and reports
       2 where the shift measures 4,811. A comparison loosened until it
       passes would let a break inside a partition through. Chain 7 shifts
       on ``clk_lite`` edges, so a count of ``clk`` cycles reads 464 for
       its 232 stages.
     - low
     - The expected count of chains 0 to 4 is the partition's own count
       from its release 1.0 stitching plus the head and tail registers.
       Chains 5 and 6 take theirs from the top's stitching report, and
       chain 7 is counted in ``clk_lite`` edges. The integration notes
       ("Scan") give the counts.
     - ``make scan-shift``: every chain of the final netlists against its
       expected count. ``make scan-shift-selftest``: one chain broken
       inside a partition, and the check must fail
   * - DR-31
     - Clock gating removes a register's enable and clocks it through a
       gate. A register whose synchronous reset outranks its enable
       (``u_control.request_merge``, and ``listed``, ``batch`` and
       ``served`` in the walk contexts) would then reset only in cycles
       where the gate is open, and ``rst_n`` or ``ctl_aresetn`` could leave
       it in its old state. The gate-level comparison still passes, because
       the synthesized netlist already holds the change.
     - high
     - The reset is folded into the enable before gating (the gate opens
       for enable or reset), or the register stays ungated.
     - Sign-off ``rtl`` and ``gatesim`` on the gated netlists, ``make
       reset-x`` and the benches' ``+test=resets`` runs
   * - DR-32
     - A free pending-table entry loads its page and mapping on every edge,
       and its state, mask, count and sequence number have no enable. On the
       bank's workload nearly every entry is free nearly always, so its gates
       would stay open and a gated bank could draw more than release 1.1's
       27.07 mW.
     - high
     - A free entry holds its fields, they load on allocation and on their
       own updates, and the entry's outputs stay cycle-equal to release
       1.1's. Each group's saving comes from how often its enable is high.
     - ``make bank-equiv`` (bounded comparison of release 1.1's bank with
       the new one from reset), the locked testbench, enable activity per
       group (``runs/power_count_1.2.rst``) and sign-off power on the
       routed bank trial
   * - DR-33
     - The tree builder balances gated against free branches coarsely, and
       one gate serves every register of an enable wherever it lies. The
       bank's band-edge input registers load on an update's valid and would
       be gated, yet they set the worst boundary (28.7 ps at SS) and the
       bank's worst hold (+13.1 ps at FF).
     - high
     - Partition port registers and the top's port-path registers stay
       ungated. Each gate is cloned for each cluster of its registers and
       placed beside them, balanced by the tree builder against the
       registers and sized to their mean arrival.
     - The bank trial's clock report and sign-off ``clocks`` at SS and FF,
       then the top's clock report on every boundary
   * - DR-34
     - At the top the 16.9 ps hold loss falls between the global-route
       estimate and the extracted layout, where the leaves arrive 26.8 ps
       earlier at FF. A lower margin there would take the host input
       ``host_req_addr[27]`` to ``u_entry.e0_page[15]`` (+3.0 ps) below
       zero. At a partition, routing loss plus 5 ps leaves about 5 ps, and
       flat timing reads a partition's hold 4 to 6 ps worse, so the flat
       hold at FF (+7.3 ps) would fail.
     - high
     - Each margin is the global-route-to-sign-off loss plus the
       flat-against-block difference plus 5 ps, from a routed trial. The
       top keeps 20 ps until its routed trial holds at least 3 ps.
     - Flat timing on a routed bank trial, ``make top-port-hold`` and
       sign-off hold at FF on the routed top
   * - DR-35
     - The chain count fails a partition whose scan flops hang behind
       gates, and the top's stitching stops on a register clocked by
       neither ``clk`` nor ``clk_lite``. In shift mode ``scan_en`` is held
       at 1 by case analysis, and OpenSTA passes no edge through a gate
       whose test pin is 1, so flat timing in shift leaves every gated
       register untimed and still passes.
     - high
     - Stitching and the chain count trace a gated clock to its root
       clock. Flat timing in shift leaves ``scan_en`` free and fails on any
       unclocked register.
     - ``make scan-shift-selftest`` with a gate whose ``SE`` is tied low,
       and ``make flat-timing-selftest`` with one gated register left
       untimed
