Walks that do not finish on busy pages
======================================

The first top-level testbench runs on the full RTL failed in two of them::

    +test=walks   ERROR cycle 3917: page fcd3f8e read at one request per cycle
                  never resolved from the cache in 600 reads
    +test=merges  ERROR cycle 14021: merge of page 6dde79c not finished after
                  3000 cycles of reads to the page

Each walk opens a pending entry that makes each access to its page wait
until the walk commits or retires, and a commit or retire succeeds only if
no access has waited since the last one that the walk engine completed. A
page read every one to five cycles always has a newer wait than the last
completion. Each attempt therefore failed and the walk did not close. The
walk engine also did not reach its commit while its record list kept
growing.

Two changes followed. The walk engine now serves the records listed when
serving starts and then commits, and after two failed commits or retires in
a row it pushes ``PT_DRAIN``, which closes admission at the top until the
repeated commit or retire enters the pipeline. Design review row DR-23
records the case.

.. list-table::
   :header-rows: 1

   * - run
     - before
     - after
   * - ``+test=walks``
     - fail (no resolution in 600 reads)
     - pass, 20 drains, windows of 12 to 41 cycles and one of 198
   * - ``+test=merges``
     - fail (3 merges never finished)
     - pass, after the free-frame fixes as well
   * - ``+test=splits``
     - pass
     - pass, 23 drains, windows of 12 to 49 cycles

The drain counts and window lengths come from a trace of the sign-off
testbench run with a monitor on the admission logic. The protocol models do
not show the livelock that the drain prevents, because it needs an unbounded
stream of requests (Protocol models, "What the models leave out").
