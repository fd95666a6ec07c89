Elbert-RME interface
====================

Elbert-RME sits between the host link controller on the west edge and the
media front end on the east edge. Host requests go in on ``host_req_``
and come out on ``media_req_`` a fixed number of cycles later, either with a
device address or marked unresolved. An unresolved request is finished by a
completion with the same tag on ``media_cpl_``. Merges of split pages leave
on ``media_merge_`` and are answered on ``media_mdone_``. The block reads and
writes its page table in device DRAM over an AXI4 master (``dram_``) and is
configured by firmware over an AXI4-Lite slave (``ctl_``).

All ports are on ``clk`` except the ``ctl_`` group and the ends of scan chain
7 (``scan_in[7]``, ``scan_out[7]``), which are on ``clk_lite``.
Outputs are driven straight from registers. Widths and encodings below
are the constants of ``rtl/rme_pkg.sv``.

Host requests
-------------

A request is taken at a rising edge of ``clk`` where ``host_req_valid`` and
``host_req_ready`` are both high. ``host_req_ready`` comes from a register
and does not depend on ``host_req_valid``. The host link controller may
therefore change or withdraw a request that has not been taken.

.. list-table:: West ports
   :header-rows: 1
   :widths: 22 8 8 8 54

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``host_req_valid``
     - in
     - 1
     - clk
     - a request is offered
   * - ``host_req_ready``
     - out
     - 1
     - clk
     - the block takes a request offered at this edge
   * - ``host_req_addr``
     - in
     - 40
     - clk
     - host byte address: page in bits 39:12, line in bits 11:6, bits 5:0
       ignored
   * - ``host_req_tag``
     - in
     - 12
     - clk
     - the host's tag, returned with the request and its completion
   * - ``host_req_opcode``
     - in
     - 4
     - clk
     - bit 0 set for a write, bits 3:1 passed through unchanged
   * - ``host_req_data``
     - in
     - 512
     - clk
     - line data of a write, passed through
   * - ``host_req_be``
     - in
     - 64
     - clk
     - byte enables, bit ``i`` for byte ``i`` of the line, passed through

``host_req_ready`` is low during ``rst_n``, until all banks have swept their
caches after it, and in any cycle where one of these holds:

* the requests in flight have used up the media credits,
* the walk engine's miss queue could not take a record from every request
  and update in flight,
* an update from the walk engine needs a slot that no idle cycle has left
  (one cycle per update).

None of these depends on the offered request. A stream of hits runs at one
request per cycle, 64 bytes per 1.0 ns cycle or 64 GB/s, for as long as the
media front end returns credits and the walk engine asks for no slots.

A tag must not be reused while an unresolved request with that tag waits
for its completion.

Requests to the media front end
-------------------------------

A request taken at rising edge ``t`` drives ``media_req_`` from rising edge
``t + 8`` for one cycle (``LATENCY``), whichever bank served it. There is no
ready. Each request uses one credit, and the media front end returns a
credit by raising ``media_req_credit`` for one cycle. The block starts with
``MEDIA_CREDITS`` (32) after ``rst_n`` and does not hold more. The media
front end must therefore not return more credits than it has received
requests.
Credits may come back in consecutive cycles.

.. list-table:: East ports, requests
   :header-rows: 1
   :widths: 22 8 8 8 54

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``media_req_valid``
     - out
     - 1
     - clk
     - one request in this cycle
   * - ``media_req_resolved``
     - out
     - 1
     - clk
     - set when status, target and address are final, clear when a
       completion with this tag will follow
   * - ``media_req_status``
     - out
     - 2
     - clk
     - ``STATUS_OK`` (0) or ``STATUS_UNMAPPED`` (1) on a resolved request,
       ``STATUS_OK`` on an unresolved one
   * - ``media_req_target``
     - out
     - 1
     - clk
     - ``TARGET_FLASH`` (0) or ``TARGET_DRAM`` (1)
   * - ``media_req_addr``
     - out
     - 41
     - clk
     - device byte address of the line
   * - ``media_req_tag``
     - out
     - 12
     - clk
     - ``host_req_tag``
   * - ``media_req_opcode``
     - out
     - 4
     - clk
     - ``host_req_opcode``
   * - ``media_req_data``
     - out
     - 512
     - clk
     - ``host_req_data``
   * - ``media_req_be``
     - out
     - 64
     - clk
     - ``host_req_be``
   * - ``media_req_credit``
     - in
     - 1
     - clk
     - returns one credit

Target and address are zero on a request that is not resolved with
``STATUS_OK``. A flash address is ``{flash_page, line, 6'b0}`` and a DRAM
address is ``{1'b0, frame, line, 6'b0}``. For example, line 5 of a page held
in flash page ``0x0001234`` is flash address ``0x0_0123_4140``, and the same
line in frame ``0x42`` is DRAM address ``0x0_0004_2140``.

A read goes to the frame when the page is split and the line's map bit is
set, and to the flash page otherwise. A write goes out resolved only when
its line is already in the frame. Any other write to a mapped page
changes the mapping and leaves unresolved. Reads and writes of an unmapped
page leave resolved with ``STATUS_UNMAPPED`` when its page entry is cached,
and otherwise complete with that status after the walk.

Completions
-----------

``media_cpl_`` uses valid and ready. Valid and the payload stay unchanged
from the cycle valid rises until the edge where ready is high. The block
sends one completion for each unresolved request, and not before the
request itself has left on ``media_req_``.

.. list-table:: East ports, completions
   :header-rows: 1
   :widths: 22 8 8 8 54

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``media_cpl_valid``
     - out
     - 1
     - clk
     - a completion is offered
   * - ``media_cpl_ready``
     - in
     - 1
     - clk
     - the media front end takes it at this edge
   * - ``media_cpl_tag``
     - out
     - 12
     - clk
     - tag of the unresolved request
   * - ``media_cpl_status``
     - out
     - 2
     - clk
     - ``STATUS_OK`` (0), ``STATUS_UNMAPPED`` (1), or ``STATUS_ERROR`` (2)
       when a table read failed
   * - ``media_cpl_target``
     - out
     - 1
     - clk
     - target of ``media_cpl_addr``
   * - ``media_cpl_addr``
     - out
     - 41
     - clk
     - device byte address of the line
   * - ``media_cpl_fill``
     - out
     - 1
     - clk
     - the request is a write to a line that was in flash
   * - ``media_cpl_fill_addr``
     - out
     - 41
     - clk
     - flash byte address of the old line when ``media_cpl_fill`` is set

Target and addresses carry no meaning unless the status is ``STATUS_OK``.

Partial-write merge
~~~~~~~~~~~~~~~~~~~

A write to a line that was in flash moves the line into the page's frame.
Its completion names the frame line in ``media_cpl_addr`` (target DRAM) and
the old flash line in ``media_cpl_fill_addr`` with ``media_cpl_fill`` set.
The media front end must read the old line, replace the bytes whose enable
is set with the request's data, and write all 64 bytes to the frame line.
For example, a write of line 5 with byte enables ``0x00000000000000FF`` to a
page in flash page ``0x0001234`` that gets frame ``0x42`` completes with
``media_cpl_addr`` ``0x0_0004_2140`` and ``media_cpl_fill_addr``
``0x0_0123_4140``. Bytes 0 to 7 come from the write and bytes 8 to 63 from
flash. Without the merge, bytes 8 to 63 of the frame line are undefined and
later reads and merges would use them. When ``media_cpl_fill`` is clear,
only the enabled bytes are written.

Merge commands and flash page release
-------------------------------------

``media_merge_`` carries two kinds of message, with valid and ready as on
``media_cpl_``. A merge command (``media_merge_release`` clear) asks the
flash controller to write a new flash page whose line ``l`` is frame line
``l`` where map bit ``l`` is set and line ``l`` of the old flash page
otherwise. The media front end answers each command on ``media_mdone_``
with the command's id and the new flash page. At most one command waits
for its done, because merges run one at a time. ``media_mdone_ready``
follows the same rules from the other side.

A release message (``media_merge_release`` set) names a flash page that the
block no longer maps. It follows the merge's commit, after every request
resolved to that page has left the block. The media front end must keep a
flash page named by a merge command readable until the release message for
it, and may then erase or reuse it. A read of a released page is an error.

.. list-table:: East ports, merges
   :header-rows: 1
   :widths: 22 8 8 8 54

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``media_merge_valid``
     - out
     - 1
     - clk
     - a merge command or release is offered
   * - ``media_merge_ready``
     - in
     - 1
     - clk
     - the media front end takes it at this edge
   * - ``media_merge_release``
     - out
     - 1
     - clk
     - clear for a merge command, set for a release
   * - ``media_merge_id``
     - out
     - 4
     - clk
     - merge id, 11 on every message, returned on ``media_mdone_id``
   * - ``media_merge_flash_page``
     - out
     - 29
     - clk
     - the page's current flash page (command) or the page released
       (release)
   * - ``media_merge_frame``
     - out
     - 28
     - clk
     - frame that holds the page's DRAM lines (command only)
   * - ``media_merge_map``
     - out
     - 64
     - clk
     - bit ``l`` set when line ``l`` is in the frame (command only)
   * - ``media_mdone_valid``
     - in
     - 1
     - clk
     - a merge done is offered
   * - ``media_mdone_ready``
     - out
     - 1
     - clk
     - the block takes it at this edge
   * - ``media_mdone_id``
     - in
     - 4
     - clk
     - id of the merge command
   * - ``media_mdone_flash_page``
     - in
     - 29
     - clk
     - the new flash page
   * - ``media_mdone_error``
     - in
     - 1
     - clk
     - the merge failed and ``media_mdone_flash_page`` has no meaning

After a done without error the block commits the new flash page, returns the
frame to its free-frame list and sends the release of the old flash page.
After a done with error the page keeps its frame and its old flash page, no
release follows, and accesses of the page resolve as before the merge.

Ordering at the media front end
-------------------------------

The media front end must execute requests, completions and merge commands in
the order they leave the block, and an unresolved request when its
completion leaves. A transfer leaves at the edge where it is taken (for
``media_req_``, the edge after ``media_req_valid`` rises). Transfers that
leave in the same cycle on different groups do not depend on each other,
and their order is free.

With that rule each read returns the data of the newest write to its line
that the block took before the read. The cases below are those where two
requests, or a request and the work of the block itself, meet on one line,
page, frame or resource.

Read after write of one line
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write to a line already in the frame leaves resolved, and a later read of
the line leaves after it, resolved to the same frame line. A write that
changes the mapping leaves unresolved and marks its line in the page's
pending entry. Later reads of that line wait and complete after the
write's completion, at any distance from one cycle upward, and none of them
reads the old flash line. Reads of other lines of the page are not held back. A
write that misses in the cache waits for the walk like later accesses of
its page that miss, and their completions leave in the order the requests
were taken, before any request resolved from the cache fill that follows.

Writes during a split or a merge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While a page is being split or merged, writes to it and reads of lines
with a waiting write leave unresolved. While a bit-set of a split page is in
flight, a write to another line that is already in the frame may leave
resolved or unresolved. The completions of a split page leave in the order
the requests were taken, and all of them have been
taken by the media front end before any later request resolves to the new
mapping. A write taken during a merge completes after the merge's commit,
in a new split of the page. Its completion names a line of the new split's
frame, which may be the frame just returned, and its fill address is a line
of the new flash page. Reads of
other lines during a merge resolve to the old frame or the old flash page,
both of which stay valid until the merge's release.

Completions for one page
~~~~~~~~~~~~~~~~~~~~~~~~

Completions of requests to one page leave in the order the requests were
taken. Completions of different pages may leave in any order.

Frame reuse
~~~~~~~~~~~

A frame freed by a merge goes back to the free-frame list only after every
request resolved to it has left the block. A later split may then take the
same frame. Because the media front end executes in order, no access of the
old page sees data of the new one, and lines of the reused frame whose map
bit is clear are not read.

Free-frame push against a merge return
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The free-frame list holds 32 frames. A push by firmware (``FRAME_PUSH``) is
refused with ``SLVERR`` unless the frames in the list, those that walks have
taken from it and not yet used, and one for each merge in flight are fewer
than 32. A merge counts once, from its start until its frame is back in the
list. This keeps room for every frame outside the list to come back. A list
that firmware has filled before a merge starts has no such room, and that
merge's close waits until a frame leaves the list. When a push and a return
arrive together, the return is written first and the push one cycle later.
No frame is lost or duplicated. The block does not check pushed frame
numbers, and pushing a frame that is in the list or in use is a firmware
error.

Update slot against a request
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each update from the walk engine takes one empty slot of the pipeline. A
cycle in which no request is taken leaves such a slot, and otherwise
``host_req_ready`` drops for one cycle to make one. A request offered in
that cycle is not taken and stays offered. A request is looked up against
every update that entered the pipeline before it and none after it.

A drain update closes admission longer. ``host_req_ready`` is low from the
cycle after the walk engine pushes the drain through the cycle in which its
next update enters the pipeline, which takes about 20 cycles. The walk
engine drains only when a commit or retire on a busy page has failed twice
in a row.

Two merges
~~~~~~~~~~

A write to ``MERGE`` is answered once the walk engine has decided, a few core
cycles later. The answer is ``OKAY`` when the merge starts in context 11. It
is ``SLVERR`` when context 11 is still busy with another merge, or when
another walk context owns the page because the page is being split or
walked. A refused request leaves nothing
behind, and firmware tries again later. A merge of a page whose requests
wait for a walk context still starts and takes them over. Merges run one at
a time, each with id 11. A second merge of one page is therefore accepted
only after the first has ended, and it finds the page unsplit unless writes
have split it again. A merge whose table read fails ends without a merge
command and counts in ``READ_ERRORS``.

Firmware merge of an unsplit page
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A merge of a page that is not split, not mapped, or whose level-1 entry is
not present is accepted (``OKAY``) and ends without a merge command. When no
request to the page arrives, it makes no table write or any change that the
ports show. Requests to a page that is mapped but not split, which the merge
took over or which arrive while it reads the tables, go back to the miss
queue once the merge has read the page entry, and wait there for a walk
context like any other request; context 11 is then free. Requests to a page
that is not mapped, or whose level-1 entry is not present, are served by the
merge as a walk serves them, which needs no frame.

Fenced bank
~~~~~~~~~~~

When fewer than three entries of a bank's pending table are free, a write
that changes a mapping fences the bank (``STATUS.FENCED``). Until the walk
engine has opened a pending entry for every such write and lifted the fence,
each lookup in that bank that matches no pending entry leaves unresolved and
completes after a walk. ``host_req_ready`` is low while any bank is fenced,
so requests already in the pipeline are the only ones that meet the fence.
The fence lasts until the walk engine has opened those pages, and the
Elbert-RME specification ("Errors, scrubs and the fence") bounds that time
once DRAM answers. A fence can come back at once when the requests admitted
next change more pages of the bank than its table has room for. That bound
holds only while the free-frame list has frames. With the list empty, the
pages that the fence exposed wait for a walk context that does not free, and
admission stays closed for all banks until firmware pushes a frame or a
merge returns one. Firmware must therefore keep frames in the list.

Waiting for a frame
~~~~~~~~~~~~~~~~~~~

A write that needs a new frame waits while the free-frame list is empty. Its
completion and those queued behind it on the same page follow once firmware
pushes a frame or a merge returns one. While the list stays empty, enough
such writes to one bank can fence it, and admission then closes for all
banks (see "Fenced bank").

Context 11 is kept for merges, and it never waits for a frame. A merge of a
split page starts whenever that context is free and no walk context owns the
page, so firmware with an empty list can always free a frame by merging a
split page that no walk holds. A merge of a page that turns out to be mapped
but not split gives its requests back to the miss queue (see "Firmware merge
of an unsplit page"), where its writes wait for a frame like any other.

Device DRAM
-----------

The walk engine is an AXI4 master with a 256-bit data bus. Each transfer
is one beat (``len`` 0, ``INCR``) of one table record, naturally aligned,
with the data on the byte lanes that the address selects (8 bytes for a
level-1 entry, 4 for a page entry and 16 for a line-map record). Level-1
entries are only read. The transfer's ID is its walk context (0 to 11), so
all table accesses of one page use one ID and the slave must complete
accesses of one ID in order. Up to 12 walks are in flight. A response of
``OKAY`` is a success. ``SLVERR``, ``DECERR`` and ``EXOKAY``, which AXI4
gives only to exclusive accesses and this master never makes, are failures.
A read that follows the write response for the same address must return
the written data.

.. list-table:: North ports, device DRAM
   :header-rows: 1
   :widths: 22 8 8 8 54

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``dram_awvalid``, ``dram_awready``
     - out, in
     - 1, 1
     - clk
     - write address handshake
   * - ``dram_awid``
     - out
     - 4
     - clk
     - walk context
   * - ``dram_awaddr``
     - out
     - 40
     - clk
     - byte address of the record
   * - ``dram_awlen``
     - out
     - 8
     - clk
     - always 0
   * - ``dram_awsize``
     - out
     - 3
     - clk
     - record size, 4 or 16 bytes
   * - ``dram_awburst``
     - out
     - 2
     - clk
     - ``INCR`` (1)
   * - ``dram_wvalid``, ``dram_wready``
     - out, in
     - 1, 1
     - clk
     - write data handshake
   * - ``dram_wdata``
     - out
     - 256
     - clk
     - record on its byte lanes
   * - ``dram_wstrb``
     - out
     - 32
     - clk
     - the record's byte lanes
   * - ``dram_wlast``
     - out
     - 1
     - clk
     - always set
   * - ``dram_bvalid``, ``dram_bready``
     - in, out
     - 1, 1
     - clk
     - write response handshake
   * - ``dram_bid``
     - in
     - 4
     - clk
     - ID of the write
   * - ``dram_bresp``
     - in
     - 2
     - clk
     - write response
   * - ``dram_arvalid``, ``dram_arready``
     - out, in
     - 1, 1
     - clk
     - read address handshake
   * - ``dram_arid``
     - out
     - 4
     - clk
     - walk context
   * - ``dram_araddr``
     - out
     - 40
     - clk
     - byte address of the record
   * - ``dram_arlen``
     - out
     - 8
     - clk
     - always 0
   * - ``dram_arsize``
     - out
     - 3
     - clk
     - record size, 4, 8 or 16 bytes
   * - ``dram_arburst``
     - out
     - 2
     - clk
     - ``INCR`` (1)
   * - ``dram_rvalid``, ``dram_rready``
     - in, out
     - 1, 1
     - clk
     - read data handshake
   * - ``dram_rid``
     - in
     - 4
     - clk
     - ID of the read
   * - ``dram_rdata``
     - in
     - 256
     - clk
     - record on its byte lanes
   * - ``dram_rresp``
     - in
     - 2
     - clk
     - read response
   * - ``dram_rlast``
     - in
     - 1
     - clk
     - set on the only beat

Fixed fields
~~~~~~~~~~~~

The fields below do not change, and the DRAM controller's port may rely on
them. A page entry's reserved bit 31 and a line-map record's bits 127:92,
which carry no field, are always written as zero. The record is repeated
across the data bus (a page entry in each 32-bit word, a line-map record in
both 128-bit halves). In each position that a write can select, bit 31 of
the words on byte lanes 8 to 11 and 12 to 15 of each half is therefore such
a reserved bit.

.. list-table:: Fixed AXI4 fields
   :header-rows: 1

   * - field
     - value
     - because
   * - ``dram_awlen``, ``dram_arlen``
     - 0
     - each transfer is a single beat
   * - ``dram_awburst``, ``dram_arburst``
     - ``INCR`` (1)
     - single beats use the usual burst type
   * - ``dram_wlast``
     - 1
     - the only beat is the last
   * - ``dram_awsize`` bit 0
     - 0
     - a write is a page entry (4 bytes, size 2) or a line-map record
       (16 bytes, size 4)
   * - ``dram_awaddr`` bits 1:0, ``dram_araddr`` bits 1:0
     - 0
     - records are naturally aligned and at least 4 bytes long, and
       ``L1_BASE`` bits 2:0 read 0
   * - ``dram_wdata`` bits 95, 127, 223 and 255
     - 0
     - reserved bits of both record kinds

A table write that fails is tried again ``TABLE_RETRIES`` (3) times. If the
last try fails, the page keeps its new mapping inside the block,
``STATUS.FAILED`` and ``IRQ_STATUS.WRITE_FAIL`` are set, ``FAILED_PAGE``
names the page, and the block must be reset with ``rst_n``. A failed table
read completes the requests of its walk with ``STATUS_ERROR``, fills
nothing, counts in ``READ_ERRORS`` and sets ``IRQ_STATUS.READ_ERROR``.

Control
-------

The ``ctl_`` group is an AXI4-Lite slave with 32-bit data and 12-bit byte
addresses on ``clk_lite``, which is ``clk`` divided by two. It is reset by
``ctl_aresetn`` and by ``rst_n``. Address bits 1:0 are ignored. The write
address and write data may arrive in either order or together.

.. list-table:: North ports, control
   :header-rows: 1
   :widths: 22 8 8 8 54

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``ctl_aresetn``
     - in
     - 1
     - clk_lite
     - synchronous reset of the control domain, active low
   * - ``ctl_awvalid``, ``ctl_awready``
     - in, out
     - 1, 1
     - clk_lite
     - write address handshake
   * - ``ctl_awaddr``
     - in
     - 12
     - clk_lite
     - register byte address
   * - ``ctl_wvalid``, ``ctl_wready``
     - in, out
     - 1, 1
     - clk_lite
     - write data handshake
   * - ``ctl_wdata``
     - in
     - 32
     - clk_lite
     - write data
   * - ``ctl_wstrb``
     - in
     - 4
     - clk_lite
     - byte strobes
   * - ``ctl_bvalid``, ``ctl_bready``
     - out, in
     - 1, 1
     - clk_lite
     - write response handshake
   * - ``ctl_bresp``
     - out
     - 2
     - clk_lite
     - ``OKAY`` (0) or ``SLVERR`` (2)
   * - ``ctl_arvalid``, ``ctl_arready``
     - in, out
     - 1, 1
     - clk_lite
     - read address handshake
   * - ``ctl_araddr``
     - in
     - 12
     - clk_lite
     - register byte address
   * - ``ctl_rvalid``, ``ctl_rready``
     - out, in
     - 1, 1
     - clk_lite
     - read data handshake
   * - ``ctl_rdata``
     - out
     - 32
     - clk_lite
     - read data
   * - ``ctl_rresp``
     - out
     - 2
     - clk_lite
     - ``OKAY`` (0) or ``SLVERR`` (2)
   * - ``ctl_irq``
     - out
     - 1
     - clk_lite
     - interrupt, high while any enabled ``IRQ_STATUS`` bit is set

Registers
~~~~~~~~~

A read of an undefined address returns 0 with ``SLVERR``, and a write to one
is ignored with ``SLVERR``. A write to a read-only register is ignored with
``OKAY``. Writes honour ``ctl_wstrb`` byte by byte, except that a write to
``FRAME_PUSH`` or ``MERGE`` whose strobes are not all set does nothing and
answers ``SLVERR``. Registers reset to 0, apart from ``ID``. Bits outside
the named fields read 0 and ignore writes.

.. list-table:: Registers
   :header-rows: 1
   :widths: 8 16 10 66

   * - address
     - name
     - access
     - fields
   * - 0x000
     - ``ID``
     - RO
     - ``0x524D4501``
   * - 0x008
     - ``STATUS``
     - RO
     - bit 0 ``READY`` (every bank swept and the walk engine ready),
       bit 1 ``FAILED`` (a table write failed), bits 13:8 ``FREE_FRAMES``
       (frames in the free-frame list), bits 19:16 ``FENCED`` (one bit per
       bank)
   * - 0x00C
     - ``IRQ_STATUS``
     - W1C
     - bit 0 ``WRITE_FAIL``, bit 1 ``READ_ERROR``, bit 2 ``ECC_DOUBLE``,
       bit 3 ``ECC_SINGLE``. Each is set by its event and held until a 1 is
       written to it.
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - bits 3:0, one enable for each ``IRQ_STATUS`` bit
   * - 0x014
     - ``L1_BASE_LO``
     - RW
     - bits 31:3 are bits 31:3 of the level-1 table address, bits 2:0 read 0
   * - 0x018
     - ``L1_BASE_HI``
     - RW
     - bits 7:0 are bits 39:32 of the level-1 table address
   * - 0x020
     - ``FRAME_PUSH``
     - WO
     - bits 27:0 frame number to push. ``OKAY`` if taken, ``SLVERR`` if
       refused (see "Free-frame push against a merge return"). Reads 0 with
       ``OKAY``.
   * - 0x024
     - ``MERGE``
     - WO
     - bits 27:0 page number to merge. ``OKAY`` if the merge starts,
       ``SLVERR`` if context 11 is busy or another walk context owns the
       page (see "Two merges"). Reads 0 with ``OKAY``.
   * - 0x028
     - ``ECC_INJECT``
     - RW
     - bit 0 ``ARM`` (cleared by the block when applied), bit 1 ``DOUBLE``
       (flip two bits, else one), bit 2 ``LINE_MAP`` (the line-map word,
       else the page-entry way words), bits 5:4 ``BANK``
   * - 0x02C
     - ``ECC_SINGLE``
     - RO, write clears
     - bits 15:0 corrected errors, saturating
   * - 0x030
     - ``ECC_DOUBLE``
     - RO, write clears
     - bits 15:0 uncorrectable errors, saturating
   * - 0x034
     - ``READ_ERRORS``
     - RO, write clears
     - bits 15:0 failed table reads, saturating
   * - 0x038
     - ``FAILED_PAGE``
     - RO
     - bits 27:0 page of the first failed table write since ``rst_n``

The write response of ``FRAME_PUSH`` and ``MERGE`` waits for the walk
engine's answer, a few core cycles. A ``MERGE`` write is answered when the
merge starts or is refused, not when the merge ends, and nothing of a
refused request is kept. A write to a counter (``ECC_SINGLE``,
``ECC_DOUBLE``, ``READ_ERRORS``) clears it whatever its data and strobes,
with ``OKAY``. Events that arrive in the same ``clk_lite`` cycle
as the clearing write are counted after it.

``L1_BASE_LO`` and ``L1_BASE_HI`` must be written before the host link
controller sends the first request that can miss. A walk uses the value at
its start, and changing it while walks are in flight makes their mappings
undefined.

ECC error injection
~~~~~~~~~~~~~~~~~~~

``ECC_INJECT`` damages one cache word in a known place, which lets firmware and
the testbench see correction and scrubbing at work. The injection is applied to
the next update of bank ``BANK`` that writes the chosen word kind with valid
data, which is usually the next cache fill of that bank. The bits are flipped
as the word is written, in the fields that make the device address, so a
correction that fails shows as a wrong address and not only as a miss.

.. list-table:: Bits flipped by ``ECC_INJECT``
   :header-rows: 1

   * - word
     - single error
     - with ``DOUBLE``
   * - page-entry way (``LINE_MAP`` clear)
     - codeword bit 21, bit 0 of the flash page
     - codeword bits 21 and 22, bits 0 and 1 of the flash page
   * - line map (``LINE_MAP`` set)
     - codeword bit 21, the map bit of line 0
     - codeword bits 21 and 22, the map bits of lines 0 and 1

A typical sequence:

#. Keep other traffic away from the bank, so that no other fill takes the
   injection.
#. Write ``ECC_INJECT`` with ``ARM``, ``BANK`` and the wanted ``DOUBLE`` and
   ``LINE_MAP`` bits. For ``LINE_MAP`` choose a split page, because only a
   split page's fill writes the line map.
#. Read a line of a page of that bank that is not cached. Its walk fills the
   damaged word. Poll ``ECC_INJECT`` until ``ARM`` reads 0.
#. Read a line of the page again, line 0 for ``LINE_MAP``. With a single
   error the request leaves resolved with the correct address,
   ``ECC_SINGLE`` counts one and ``IRQ_STATUS.ECC_SINGLE`` is set. With a
   double error the request leaves unresolved and completes after a walk,
   ``ECC_DOUBLE`` counts one and ``IRQ_STATUS.ECC_DOUBLE`` is set.
#. The word is then written invalid, and the next access of the page
   misses and refills it cleanly.

Each lookup that reads the damaged word before it is written invalid counts
once. For example, if the correction of a single error in the way of a page
held in flash page ``0x0001234`` failed, line 5 would leave with flash
address ``0x0_0123_5140`` instead of ``0x0_0123_4140``. In the line map, line
0 would go to flash when it is in the frame, or the other way round.

Other ports
-----------

.. list-table:: Clock, reset, scan
   :header-rows: 1
   :widths: 22 8 8 8 54

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz in function, 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - clk
     - synchronous system reset, active low
   * - ``lite_phase``
     - out
     - 1
     - clk
     - high in the core cycle that ends with a rising edge of ``clk_lite``
   * - ``scan_en``
     - in
     - 1
     - clk
     - scan shift enable, low in function and high in shift
   * - ``scan_in``
     - in
     - 8
     - clk, bit 7 clk_lite
     - bit k enters chain k through its head register
   * - ``scan_out``
     - out
     - 8
     - clk, bit 7 clk_lite
     - bit k leaves chain k from its tail register, 0 in function mode

A neighbour on ``clk_lite`` (the AXI4-Lite master) runs from ``clk`` and
moves only in cycles where ``lite_phase`` is high. Its edges are then the
block's ``clk_lite`` edges. The same holds for the tester on chain 7, which
in shift moves once every two ``clk`` cycles. The chains are described in
the "Scan chains" section of Elbert-RME specification.

In function mode every ``scan_out`` is 0 from each reset on. Its tail
register loads only while ``scan_en`` is high and is cleared by reset
otherwise, by ``rst_n`` for bits 6 to 0 and by ``rst_n`` or ``ctl_aresetn``
for bit 7. The value is therefore 0 even when a partition's chain ends in a
register without reset. While ``scan_en`` is high no reset clears a tail
register. After a shift each ``scan_out`` keeps the last bit shifted out
until the next reset.

Port timing
-----------

Each port has a budget outside the block, counted from the mean clock
arrival at the block's port registers of its clock. The neighbour may use up
to the budget before an input pin and must allow it after an output pin. The
minimum delay is 0 ps, with 8 ps hold uncertainty, so inputs must not change
before that reference edge and outputs may change right at it. The block is
timed with a ``BUFx4_ASAP7_75t_R`` driving each input and 5 fF on each
output, and a weaker driver or a larger load comes out of the neighbour's
budget. Inside the block, a port path has the period less the budget and the
30 ps setup uncertainty.

.. list-table:: Port budgets
   :header-rows: 1

   * - ports
     - clock
     - outside, in and out
     - inside the block
   * - ``host_req_``
     - clk, 1.0 ns
     - 450 ps
     - 520 ps
   * - ``media_``
     - clk, 1.0 ns
     - 400 ps
     - 570 ps
   * - ``dram_``
     - clk, 1.0 ns
     - 550 ps
     - 420 ps
   * - ``ctl_``
     - clk_lite, 2.0 ns
     - 1.0 ns
     - 970 ps
   * - ``rst_n``, ``lite_phase``, ``scan_en``, ``scan_in[6:0]``,
       ``scan_out[6:0]``
     - clk, 1.0 ns
     - 450 ps
     - 520 ps
   * - ``scan_in[7]``, ``scan_out[7]``
     - clk_lite, 2.0 ns
     - 450 ps
     - 1,520 ps
   * - in scan shift, all ports but ``ctl_``, ``scan_in[7]`` and
       ``scan_out[7]``
     - clk, 10 ns
     - 2.0 ns
     - 7.97 ns
   * - in scan shift, ``ctl_``, ``scan_in[7]`` and ``scan_out[7]``
     - clk_lite, 20 ns
     - 2.0 ns
     - 17.97 ns

Resets at the ports
-------------------

``rst_n`` resets the whole block and is also the reset of the host link
controller, the media front end and the DRAM controller's port, and of the
AXI4-Lite master. All transfers, credits, tags and merges outstanding on
``host_req_``, ``media_``, ``dram_`` and ``ctl_`` are dropped on both sides,
and nothing carries over a reset in either direction. ``ctl_aresetn`` resets
the control domain alone. The minimum lengths and the time from reset to
ready are given in the specification's "Resets" section.

.. list-table:: Ports while a reset is applied
   :header-rows: 1

   * - ports
     - ``rst_n`` low
     - ``ctl_aresetn`` low alone
   * - ``host_req_ready``
     - low, until all banks have swept their caches
     - unchanged
   * - ``media_req_valid``, ``media_cpl_valid``, ``media_merge_valid``
     - low
     - unchanged
   * - ``media_req_credit``
     - ignored, 32 credits after reset
     - unchanged
   * - ``media_mdone_ready``, ``dram_bready``, ``dram_rready``
     - low
     - unchanged
   * - ``dram_awvalid``, ``dram_wvalid``, ``dram_arvalid``
     - low
     - unchanged
   * - ``ctl_awready``, ``ctl_wready``, ``ctl_arready``, ``ctl_bvalid``,
       ``ctl_rvalid``
     - low from the first ``clk_lite`` edge at or after the fourth rising
       edge of ``clk`` with ``rst_n`` low, so by the fifth
     - low
   * - ``ctl_irq``
     - low from the first ``clk_lite`` edge at or after the fourth rising
       edge of ``clk`` with ``rst_n`` low, so by the fifth
     - low
   * - ``lite_phase``
     - high, because ``clk_lite`` runs at the core rate
     - unchanged
   * - ``scan_out[6:0]``, with ``scan_en`` low
     - 0 from the third rising edge of ``clk`` with ``rst_n`` low
     - unchanged
   * - ``scan_out[7]``, with ``scan_en`` low
     - 0 from the first ``clk_lite`` edge at or after the third rising
       edge of ``clk`` with ``rst_n`` low, so by the fourth
     - 0 from the first ``clk_lite`` edge with ``ctl_aresetn`` low

``ctl_aresetn`` alone clears ``IRQ_STATUS``, ``IRQ_ENABLE``, ``ECC_INJECT`` (an
armed injection not yet applied is cancelled) and the three counters, and drops
the AXI4-Lite transfer in progress, whose master is reset by the same signal.
``L1_BASE_LO``, ``L1_BASE_HI``, ``STATUS.FAILED`` and ``FAILED_PAGE`` are kept,
because the walk engine and the host traffic go on, and the last two are
cleared only by ``rst_n``. A frame push or merge request whose strobe has
already reached the walk engine completes there even though its response is
lost, and ``STATUS.FREE_FRAMES`` shows whether a pushed frame was taken. Events
in other units while the control domain is in reset are not counted.

An access offered in the first cycle after either reset ends is held until
the block takes it and is then handled normally.
