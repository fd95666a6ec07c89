A fence that outlasts DRAM
==========================

The workload run at depth 11 closed admission while DRAM held back its write
responses (``depth_11.rst``). To see whether the fence ever lifts, the case
``fence_lift_bank0`` holds the write responses, changes 36 pages of bank 0,
releases the responses and keeps reading twelve cached pages of that bank.
The pending-table depth is set for simulation with ``RME_PT_DEPTH``. At
depths 8, 11 and 16 the fence did not lift while the traffic lasted::

    ERROR cycle 6173: bank 0 still fenced 1000 cycles after the write responses resumed
    cycle 9907: 1513 requests: 139 resolved, 1374 unresolved, 1374 completions

A monitor on the walk engine showed why. The walk engine sends
``PT_UNFENCE`` only when no page that the fence turned into a miss is still
waiting for its open (``exposed_open`` low), and the bank takes it only if no
fenced lookup is still on its way. Each read of a cached page without a
pending entry is such a miss, and once a walk retires its page the next read
of that page is one again. With twelve pages in turn against eleven walk
contexts, ``exposed_open`` stayed high from the release until the traffic
ended, and ``PT_UNFENCE`` was not pushed. In the workload run at depth 11,
with the write responses released after 3,000 cycles instead of after the
last request, the fence lifted only 12,469 cycles after the release, once
the host had sent all 1,978 requests, and the window measured 0.24 GB/s.
Nothing is deadlocked, but the fence lasts as long as the traffic, which is
a liveness fault.

Admission now stays closed while any bank is fenced. The walk engine then
has only the pages already in it to open, and the fence lifts within the
bound in the specification's section on errors, scrubs and the fence, 1,200
cycles once DRAM answers. The latency stays at 8 cycles through every bank,
and the messages between the top, the banks and the walk engine are
unchanged.

.. list-table:: ``fence_lift_bank0``, cycles after the release
   :header-rows: 1

   * - depth
     - before
     - after: ``STATUS`` reads unfenced
     - after: ``host_req_ready`` high
   * - 8
     - still fenced at 1,000
     - 482
     - 91
   * - 11
     - still fenced at 1,000
     - 120
     - 118
   * - 16
     - still fenced at 1,000
     - 156
     - 153
   * - 32
     - pass, never fenced
     - 12
     - 41

At depth 8 the fence lifts 91 cycles after the release and comes back when
the remaining changes are admitted, so the ``STATUS`` polls first find it
lifted later. At depth 32 the bank does not fence, because the miss queue's 16
waiting pages and the 11 walk contexts close admission at 27 pages, before the
table runs short. The workload run still fails at depth 11, because its
window of bank 0 hits is sent while the write responses are held. The bank,
fenced by the 10th change, cannot lift its fence before they come.

Review
------

A review of the admission rule worked drains, bubbles, two fenced banks,
credits and scrubs through it and found no fault there (DR-28), and ``make
model`` passed (messages 13,729,516 states, pipeline 6,370,153), though
neither model closes admission on a fence. It found two faults in the
documents (DR-26, DR-27). The first derivation of the bound counted each
table access at the DRAM's 16 cycles and the completions at one a cycle.
With the walk engine's stages (about 22 cycles an access) and its four
completion credits (each back after 7 cycles) the worst case is 999 cycles.
The bound is now 1,200, and the testbench checks that. With the
DRAM model set to 16 cycles by hand, the fence lifted 119 cycles after the
release at depth 8 and 182 at depth 16. With the free-frame list empty, a
fence cannot lift until a frame comes, and admission stays closed for all
banks meanwhile (a read of bank 1 waited 3,196 cycles in the review's
case). The interface now says so. The cases for both, with a settable DRAM
latency, are in ``dr_26_27.rst``.
