Merge path with an empty list, pushes around a done, shift constraints and reset-x
===================================================================================

Four faults were repaired together on release 1.2's RTL and checks, before
its clean run: two in the walk engine, one in the shift constraints and one
in our own reset check.

A waiting MERGE held the merge path
-----------------------------------

The ``MERGE`` register held one request until context 11 was free and no
other context owned the page. With no frame in the list, a write to an
unsplit page Q took a walk context and waited for a frame, a ``MERGE`` of Q
waited behind that walk, and every ``MERGE`` of another page was refused
because the register was full. Only a ``FRAME_PUSH`` ended it. The walk
engine now answers a request when it decides: ``OKAY`` as the merge starts,
``SLVERR`` at once while context 11 is busy, and ``SLVERR`` after the lookup
when another context owns the page. A refused request leaves nothing.

The new case ``merge_no_frames`` (in ``+test=cases``) follows the fault:
reset with no frame pushed, a read of Q, a write of line 4 of Q, 300 cycles,
one ``MERGE`` of Q, then ``MERGE`` of split page P retried as firmware would.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``MERGE`` of Q
     - ``MERGE`` of P
     - Q's write
   * - 09704dc
     - ``OKAY``, waits
     - refused 365 times in 20,000 cycles, no merge command
     - not completed
   * - 9d41999
     - ``SLVERR``
     - taken at the first write, its merge returns P's frame
     - completed into P's frame 150 cycles after the first ``MERGE`` of P

The case ``merge_keeps_last_frame`` tested that a waiting request kept the
last frame from the walks, which no longer happens. It now holds context 11
open outside a merge (a write joins the merge during its table reads and its
line-map write is held) and checks that a write to a flash page does not take
the last frame meanwhile. It fails on a copy with ``merge_reserve`` tied to 0
("no request to page b is waiting") and passes on the RTL.

One weakness remains and is stated in the interface ("Waiting for a frame"):
a merge of a page that turns out not to be split serves the writes it took
over like a walk, and with the list empty such a write keeps context 11 until
firmware pushes a frame. It was found by reading the RTL and no test shows
it.

A push refused after a merge's done
-----------------------------------

``frames_outside`` counted the merge context's frame twice between the
merge's done and its release, once as the merge in flight and once as the
held frame. The case file ``push_after_done.txt`` (the top bench's twelfth
run) holds a merge done and offers a ``FRAME_PUSH`` at each offset K from 8
cycles before to 63 after it, with 30 frames in the list.

.. list-table::
   :header-rows: 1

   * - RTL
     - pushes refused
   * - 09704dc
     - K = -3 to 13 (34 errors, ``FREE_FRAMES`` 31 where 32 was due)
   * - 9d41999
     - none of 72

The offsets differ from the walk engine's own cycle count because the push
crosses the AXI4-Lite port on ``clk_lite`` edges and the control block first.

Testbenches and model
---------------------

Firmware in ``rme_tb`` now retries a refused ``MERGE`` every 40 cycles for up
to 20,000 (550 cycles at most in ``+test=random +seed=8``). ``rme_walk_tb``
retries the same way, and in every run fails a merge taken while context 11
is busy or while a walk context owns the page, and any context-11 update,
table access or merge message for a page other than the last one taken.
``+test=reserve`` adds the three answers as a directed test; on 09704dc it
fails ("the merge of c was taken while a walk context owned the page").
The walk bench's ``fence`` run no longer depends on the merge's open landing
among the seven lookups that follow it.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - result
   * - top bench, ``signoff run signoff/rme.toml --only bench``
     - 9d41999
     - 12 of 12 runs pass
   * - walk bench, ``signoff run signoff/rme_walk.toml --only bench``
     - 9d41999
     - 11 of 11 runs pass (before the testbench change, ``fence`` and
       ``resets`` failed on the new answers)
   * - ``make model``
     - message model with a refused merge
     - pass, messages 13,775,944 states (13,729,516 before), pipeline
       6,370,153

Shift constraints
-----------------

The shift SDCs held ``scan_en`` at 1 by case analysis, and OpenSTA passes no
clock edge through a clock gate whose ``SE`` is constant 1. On a gate
driving two flip-flops, the old SDC gave "No paths found" and two
unconstrained endpoints, and the new one times the pair (hold +27.1 ps at
SS). On the placed databases of the trial build on 09704dc (ideal clocks, SS):

.. list-table::
   :header-rows: 1

   * - level
     - flip-flops without a clock, old SDC
     - new SDC
   * - ``rme_bank``
     - 3,648 of 4,809
     - 0
   * - ``rme_walk``
     - 4,017 of 6,330
     - 0

``scan_en`` is now free in shift and its own paths are timed against its
budget: after the tree, hold +162.3 ps in the bank and +120.6 ps in the walk
engine, setup about +4.07 us. ``signoff run --early`` passed at every level
with both SDCs and reported no register without a clock in shift with the
old one, so the gap was in plain OpenSTA use of the SDCs, our flat-timing
check and the hand-off copies. The top's shift hold on ``scan_en`` is timed
for the first time in the clean run.

reset-x from a running state
----------------------------

The check applied ``rst_n`` only while every register was unknown, so the
``clk_lite`` gate's output was unknown and Icarus clocked the control domain
at every ``clk`` edge. Six runs now apply each reset from a running state,
once with the first edge on ``clk_lite`` and once not. The design meets the
figure (``ctl_`` outputs low from edge 5 in one phase and 4 in the other).
The spoiled copy ``reset_x_lite_stage`` takes the control domain's reset
from a ``clk_lite`` register: the new check fails it ("ctl_ outputs low from
edge 5 (due 4), FAIL"), and the check of 09704dc passed it in all four runs.
``make reset-x-selftest`` fails each of its five spoiled copies as expected.
