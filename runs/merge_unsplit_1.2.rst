Merge of an unsplit page with an empty list
===========================================

After the repair in ``merge_path_1.2.rst`` one form of the same hang was
left. A merge of a page that turned out not to be split served the writes
that it held like a walk, and such a write waits for a frame. With the
free-frame list empty it kept context 11 until a ``FRAME_PUSH``, and every
``MERGE`` was refused meanwhile (``merge_take`` needs context 11 free), so
the merge that would have returned a frame could never start. The writes
came to the merge in two ways: taken over from the miss queue, where they
waited for a walk context, or arriving while the merge read the tables.

The fault
---------

``tests/cases/merge_unsplit.txt`` follows both ways. After ``rst_n`` no frame
is pushed. Page q (unsplit, bank 0) and page s (split, bank 1) are read once,
and writes to eleven other cold pages spread over the four banks take walk
contexts 0 to 10, each waiting for a frame. Then either a write of line 7 of
q waits in the miss queue for 300 cycles before one ``MERGE`` of q (form a),
or the ``MERGE`` of q is written and the write of q follows 0 to 30 cycles
after the AXI4-Lite write starts (form b). 500 cycles later firmware asks for
a merge of s and tries again every 40 cycles while it is refused; the merge
command of s must leave within 4,000 cycles, and a waiting walk must take its
frame. Sixteen pushed frames then let every write complete.

Each form runs with the DRAM model at its usual 2 to 6 cycles and at 16
cycles. The file runs in the top bench's 12th run, with
``push_after_done.txt`` (``+test=cases +cases=tests/cases/long_cases.txt``,
since sign-off's design rules allow 12 runs), again at
pending-table depth 8 as an extra bench of the top, and in the walk
engine's extra bench.

.. list-table::
   :header-rows: 1

   * - RTL
     - depth 16
     - depth 8
   * - 4697a7a
     - 8 of 8 cases fail: no merge command for s in 4,000 cycles
     - 8 of 8 fail the same way
   * - 2fcd057
     - 8 of 8 pass
     - 8 of 8 pass

A copy of the queue with a print at each hand-back showed which way each
case takes on 2fcd057: the four cases whose write comes before the merge
starts (``taken_over``, ``taken_over_dram16``, ``joined_0``,
``joined_0_dram16``, where the ``MERGE`` write's own latency lets the write
arrive first) hand the page back into the place it took; the four with the
write 5 to 30 cycles later hand it back as a new waiting page.

The repair
----------

Commit 2fcd057. The merge context never waits for a frame:

- A merge is undecided from its start until it has read the page entry
  (``undecided`` in ``rtl/rme_walk_ctx.sv``). A page found mapped and not
  split goes back to the miss queue with every record that the merge holds
  (``back_ask``), as a waiting page, and context 11 closes. A page found
  split, not mapped, not present, or whose read fails, is served as before,
  which needs no frame. Before the decision the context asks for nothing but
  its table reads.
- A waiting page that the merge takes over keeps its place in the ring
  (``held_valid``, ``held_index`` in ``rtl/rme_walk_queue.sv``), neither
  promoted nor passed over, and the hand-back writes the merge context's
  state into it. A merge that took no waiting page keeps one place free in
  ``miss_room`` from its first record on (``back_keep``); that record was
  counted as a new page when admission let it in, so the place is never
  short. The hand-back takes a cycle without an arrival, so no record joins
  the page as it moves.
- Walk contexts no longer leave the last frame to the merge context, and the
  list's ``two_left`` flag is gone, since the merge context takes no frame.

Tests changed with it
---------------------

- The walk bench's ``+test=reserve`` checked the removed reserve and failed
  on 2fcd057 ("a walk took the last frame while the merge context was open
  outside a merge"). It is now ``+test=merges``, whose ``test_handback``
  takes over a waiting write of an unsplit page, then lets a write join a
  merge during its held page-entry read while records of twelve other cold
  pages arrive one a cycle, and each time the next merge of a split page
  must be taken at its first request. In that run the hand-back met
  arriving records for 10 cycles before it took a new place, with 12 of the
  16 places in use. A copy of the queue without the wait for a cycle with no
  arrival lost a record there, and the run failed (the walk engine did not
  settle).
- The top bench's case ``merge_keeps_last_frame`` checked the same reserve
  (its ``check waiting b`` failed on 2fcd057). It is now
  ``merge_leaves_last_frame``: the walk of b must take the last frame while
  the merge context is open.
- The Murphi models run with ``LAST_FRAME_FOR_MERGE`` off, as the
  specification no longer has that rule. ``make model THREADS=4`` passes:
  15,253,716 states in the message model and 7,008,205 in the cycle model.
  The models start no merge of an unsplit page, so they do not check the
  hand-back.


With the tests above (commit 7b261a1 and later), ``signoff run --only
bench`` passed at the top (16 of 16 items, 145 s) and at the walk engine
(14 of 14, 182 s).
