Protocol models
===============

The mapping protocol of Elbert-RME is spread over three places. The bank
decides each lookup at E5 from its caches and pending table, the walk engine
acts on the records and echoes that reach it several cycles later, and the
media front end executes whatever leaves the east edge in the order it
leaves. Two Murphi models check that protocol, and ``make -C model model``
checks both exhaustively with rumur.

* ``model/rme_messages.m`` is a message model. The bank decides one item at a
  time, and everything else is a message or a state machine that may be
  arbitrarily slow: the items between admission and E5, the records on
  ``miss_``, the completion credits and the walk engine's contexts. A message
  that a state does not expect is an error.
* ``model/rme_pipeline.m`` is a cycle model. It has the same bank decision
  and walk engine, but the bank is the pipeline E0 to E8 clocked edge by edge,
  with the update slots, the drain window, the echoes and the
  ``ECHO_TO_EXIT`` rule, and only the stalls and bypasses that the
  specification states.

Both models follow the specification's sections on the pipeline, the bank, the
walk engine, merges, frames and progress and the fence, and the interface's
ordering rule at the media front end. The findings below changed the
specification, which now contains each of their fixes. Each rule that the
checks depend on is a constant in the models. ``make -C model model-faults``
turns the rules off one at a time and fails unless each run fails with the
counterexample given here.

Size
----

The models use the smallest configuration in which requests collide. Two pages
share one set of one bank, so they compete for the two ways and for the
direct-mapped line-map word. Each page has two lines, so an access can pass
another access to the same page. Walk contexts leave the last free frame to
a merge that waits, so the models have two frames, one that a walk can take
and one for the merge.

.. list-table:: Model size
   :header-rows: 1

   * - item
     - design
     - models
   * - banks
     - 4
     - 1
   * - pages, lines per page
     - 2\ :sup:`28`, 64
     - 2 in one set, 2
   * - ways, line-map words in the set
     - 2, 1
     - 2, 1
   * - pending-table entries
     - 16
     - 3 (2 in one fault run)
   * - walk contexts
     - 12, one kept for merges
     - 2, one kept for merges
   * - free frames, flash pages
     - 32, 2\ :sup:`29`
     - 2, 3
   * - update credits, completion credits
     - 2, 4
     - 2, 2
   * - host requests per run
     - unbounded
     - 4 (message), 3 (cycle)
   * - firmware merges per run
     - any
     - 1, and any number while a walk waits for a frame

The pending table has three entries because, with the rule of finding 2, a
hold entry needs three free entries. With three entries, a
change to one page while the other page holds an entry already finds too few
free and fences the bank. At full size the same state needs 14 entries in
use. The deadlock of finding 2 itself needs the specification's rule at two
entries, because with two pages nothing else can wait for the last entry.

What the models check
---------------------

Every write carries a version number, one higher than the last write accepted
to its line, and every word of media storage holds the page and version that
were written into it. A released flash page and a returned frame hold garbage.

.. list-table:: Properties
   :header-rows: 1

   * - kind
     - property
   * - ownership
     - at most one walk context per page, at most one pending entry per page,
       no page valid in both ways, and a frame in the free-frame list
       is named by no pending entry, line-map word, context or table record
   * - data
     - a write merges onto the previous version of its line, so writes to a
       line execute in the order they entered, and a read returns the
       version of the newest write that entered before it
   * - order
     - a completion names a request that has left the block unresolved, and
       each request is executed exactly once
   * - deadlock
     - no state without a move unless every request is done, and from every
       state the block can finish every request and free every context

The read property is the interface's ordering rule, that every read returns
the data of the newest write to its line that the block took before the read.
Both models meet it with the fixes of the findings.

The walk engine raises an error for an echo that no context is waiting for,
for a wait record on a page whose entry it does not know, and for a merge done
that no merge expects. The bank raises one for a commit or retirement that
finds no entry, and for a lookup that resolves through the mapping of an open
that carried none.

Message model
-------------

The bank takes the oldest item from a queue that stands for the stages
between admission and E5, decides it completely, and sends any record or echo
into a second queue that stands for E5 to the walk engine's input register. A
resolved request executes at the media front end at once. That is safe
because the walk engine acts on a record only after the request has left
(``ECHO_TO_EXIT``), and the cycle model checks that timing separately.

A walk context takes a page with every queued record of it. It reads the
table, opens the page with ``PT_OPEN_SPLIT`` and that mapping, serves the
records listed when serving starts, commits, writes the table back and
retires the entry. The commit fills the cache, into the way that the open
reported, else the way that a miss record named. A commit or retirement that
fails is followed by the next batch, and two failures in a row by a drain.
While a drain is outstanding no other update is pushed and no host request is
admitted until the owner's next update. An open of a page with no entry
needs two free entries, and one of the merge context one. An open that
fails waits for a retirement in the bank. The merge context serves and
commits the same way, then pushes ``PT_OPEN_MERGE``, sends the merge command,
commits the new flash page, releases the old flash page and writes the page
entry. It then serves what waited during the merge, into the frame the merge
freed, and returns that frame when it closes.

The walk engine reads and writes the table in one step. This hides no
behaviour, because one context owns a page from its first record to its last
table write, so no other reader sees a record half written, and a slow answer
is the same as a slow context. The merge command copies the page when it
leaves, and its done returns at once for the same reason. Completions leave
through a two-entry credit queue that the media front end empties at any
time, so ``media_cpl_ready`` can be held low. A miss may name either way as
its victim, which covers every replacement order.

Cycle model
-----------

Each clock edge moves every register. The host offers at most one request per
cycle, which E0 captures while ``host_req_ready`` is high. The walk engine
pushes an update into a two-entry queue against its credits. Each push holds
``host_req_ready`` low for one cycle, a drain holds it low until the next
update pushed after it enters E1, and an update enters E1 in any cycle in
which E0 is empty. At E3 an update writes the cache words it names, and any
other item reads both ways and the line-map word, which travel with it to E5.
At E5 the lookup is decided from those words and the pending table, which is
read and written in the same edge. The record or echo reaches the walk
engine's input register at E7, and the request executes at the media front
end in the cycle it is in E8.

The walk engine takes at most one step per cycle. It serves a record only
when the record is ``ECHO_TO_EXIT`` cycles old, sends the merge command only
when the merge's open echo is that old, and releases the old flash page only
that long after the merge commit's echo. Completions and
merge messages reach the east ports through one register, which is one fewer
than the partition edge and the top have together. Replacement is the
specification's, an invalid way first and else the least recently used.

Findings
--------

Against the specification as it then stood, the models found two faults and one
rule that the text left too narrow, and the text contradicted itself once about
merges. The specification has since taken each change below. A and B are the
two pages, and "fenced" means that the bank has set its fence because a change
found too few free entries.

.. list-table:: Findings
   :header-rows: 1

   * - finding
     - constant
     - failure as written
     - testbench case
   * - 1 a merge opens an unmasked entry
     - ``MERGE_OPENS_SPLIT_FIRST``
     - a read misses the newest write before it
     - ``model_merge_unmasked.txt``
   * - 2 an open waits behind hold entries
     - ``HOLD_LEAVES_TWO``
     - deadlock
     - ``model_hold_open_deadlock.txt``
   * - 3 which fenced records hold the fence
     - ``FENCE_HOLDS_FOR_HITS``
     - none within the bounds
     - ``model_unfence_race.txt``
   * - 4 when a merge returns its frame
     - none
     - the text disagrees with itself
     - none

1. A merge opens an unmasked entry
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The Merges section had the merge context serve and commit the page's waiting
records "if it has any" before it pushed ``PT_OPEN_MERGE``. With none it
opened the merge directly, and a new merge entry has an empty mask. A write
that passed E5 just before, and is still on its way to the walk engine, is
then not masked.

#. W1 of A line 1 splits A and retires. A walk of B opens B's entry.
#. W3 of A line 0 hits A, and line 0 is not in the frame. It is a change, it
   finds too few free entries, so it fences the bank and allocates nothing.
#. Firmware merges A. The merge context holds no record of A yet, so it
   pushes ``PT_OPEN_MERGE``, which allocates an entry with an empty mask.
#. Read R4 of A line 0 matches the merge entry, its line is not masked, and it
   resolves to A's old flash page before W3 has executed.

The fence is not needed. A write miss to an uncached page in flight when the
merge opens does the same. The fix is that a merge always opens the page
with ``PT_OPEN_SPLIT``, serves and commits, and only then pushes
``PT_OPEN_MERGE``, which converts the committed entry. The specification and
the RTL's merge context now do this. A new merge entry with every line
masked would also close it.

2. An open waits behind hold entries
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A hold entry needs two free entries, and so does an open by contexts 0 to 10
for a page with no entry. Hold entries of pages that have no context can
therefore take every entry but the one kept for the merge, while the walk
contexts wait in their opens for a retirement that only a walk of one of
those pages could make.

#. Read R1 of A and read R2 of B miss. The one walk context takes A, and R2
   waits in the miss queue.
#. A's walk opens, serves, commits and retires. Write W3 of A line 1 then
   hits the unsplit page and allocates a hold entry, which leaves one entry
   free. Its record queues behind R2.
#. The context takes B. B has no entry, so its open needs two free entries,
   finds one, fails and waits for a retirement.
#. Only a walk of A can retire A's hold entry, and that walk waits for the
   context that B holds. Nothing moves again.

At full size the same happens when fifteen hold entries of pages without a
context meet eleven walks of pages without an entry. The fix is that a hold
entry needs three free entries. The bank then keeps one entry that a walk's
open can always take and one for the merge. The first open to find it runs
to its retirement, and the others retry after it. The specification and the
bank now follow this rule.

3. Which fenced records hold the fence
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The text counted only the fenced writes, and protected only "a change that
found no room". It now counts each fenced hit, read or write (``REC_MISS``
with ``rs_hit``), and states the RTL's rule, which the models follow. Each
record that the fence turned from a hit into a miss, read or write, and each
change that allocated nothing holds the fence until its page's walk has
opened.

With only changes holding the fence, both models pass within their bounds. A
counterexample needs a split and cached page, an entry of the other page, a
change that fences, and then a racing access and read, which is five
requests. We expect two races to be real. A counted write whose page has not
yet opened no longer stops the unfence, and a read of its line after the
unfence hits the cache and misses the write. A fenced read is still
unresolved when the fence lifts, and a later write of the same frame line
resolves at once and leaves ahead of the read's completion, which breaks the
interface's ordering rule. Both are argued, not checked.

4. When a merge returns its frame
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The Merges section returns the frame ``ECHO_TO_EXIT`` cycles after the merge
commit's echo. The Frames and progress section returns it when the merge
context closes, after its retirement, and lets writes that waited during the
merge use it first. The models follow the second, and the Merges section has
since been changed to match. With the frame returned at the commit, a walk
can take it before the waiting writes of the merge context, as the first
version of these models showed.

Rules the checks depend on
~~~~~~~~~~~~~~~~~~~~~~~~~~

Turning rules of the specification off shows what each one prevents.

* A walk reads the table before it opens (``WALK_BEFORE_OPEN``). Opened
  first, a converted hold entry has no mapping for reads of its unmasked
  lines: after a write of A line 1 allocates a hold entry, a read of A line 0
  right behind the open resolves through a mapping that nobody has read. Both
  models fail this way. The text's steps were in the other order when the
  models first found it.
* In the cycle model with ``ECHO_TO_EXIT`` at 0, a completion can leave in the
  same cycle as its own request, and a merge message can overtake requests.
  The first failure found is a read that returns other data than the newest
  write before it. At 1 every check passes, so the specification's 2 keeps
  at least one cycle of margin, provided the completion path has the
  register at the walk engine's edge.
* With an unconditional ``PT_UNFENCE`` (``COUNTED_UNFENCE``) the message model
  still passes within four requests, because every walk opens before it
  fills and the race needs five requests, as in finding 3.
* Walk contexts are free to take the last frame: ``LAST_FRAME_FOR_MERGE``,
  the rule that left it to the merge context, is off, as the specification
  no longer has it. Both models pass so (the runs below). The merge keeps
  the frame it freed, and firmware merges only split pages, whose waiting
  writes need no new frame. The specification now hands a page that a merge
  finds unsplit back to the miss queue; the models do not start such a
  merge, so they do not check the hand-back, which the testbenches do
  (``tests/cases/merge_unsplit.txt`` and the walk bench's
  ``+test=merges``).

Earlier findings
~~~~~~~~~~~~~~~~

The first version of these models was run against the specification before
its walk engine was revised, when a read miss filled the cache with a
``PT_NONE`` update, a merge opened directly and returned its frame at the
commit, ``PT_UNFENCE`` cleared the fence unconditionally and a walk could take
any frame. It found eight counterexamples there:

* a fill that overtook a write miss
* a merge that gave away the frame its waiting writes needed
* a fenced miss that filled a cached page into its second way
* a merge entry opened while fenced that masked nothing
* a merge commit that cleared the mask over a fenced write
* the unfence race
* a hold entry allocated while fenced (through a change it proposed)
* a later write that overtook an unresolved read

A second version, run against the first revision, found that an open came
before the table read. The current text opens every walk after it reads the
table and fills only in the commit, commits into the way its open reported,
keeps the merge's frame until the merge context closes and counts fenced
writes. That closes all of these except the merge case, which is finding 1.

Decisions the specification does not state
------------------------------------------

The walk engine in the models follows these rules where the specification is
silent.

#. A batch is the list of records when serving starts, which is after an open,
   after a failed commit or retirement, after a drain's echo and after a merge
   commit. A retirement may be pushed while records that arrived after the
   batch wait, and then fails.
#. A commit fills the way that its open reported, else the way named by the
   first miss record, and writes the line-map word only for a split page and
   only with a way. With neither a reported nor a named way it writes no cache
   word.
#. A frame is taken when a write that needs one reaches the head of the
   context's records. The merge context uses the frame its merge freed
   first. A merge request is in the ``MERGE`` register until the walk engine starts
   it or, when a context has taken its page meanwhile, refuses it. The merge
   context is open outside a merge while it serves before its
   ``PT_OPEN_MERGE`` or after its merge commit.
#. Failures in a row count failed commits and retirements together, and a
   clean commit or retirement resets them.
#. A fenced record is protected once the echo of its page's open, split or
   merge, has come back after it.
#. A merge whose split part finds the page unsplit sends nothing and finishes
   as a walk: it writes the table back, retires and closes. The RTL instead
   hands such a page back to the miss queue when it reads the page entry;
   with firmware merging only split pages (the next rule) the models reach
   neither.
#. Firmware asks only for merges of pages that the table shows split.

Results
-------

The runs below are those of ``make -C model model`` and ``make -C model
model-faults``, on two threads, and on one thread for the fault runs, which
then report the shortest counterexample. The four runs that must pass were
made again on four threads (``make model THREADS=4``) with
``LAST_FRAME_FOR_MERGE`` off; the fault runs were not made again. Times are wall-clock times on the
build machine.

.. list-table:: Runs that must pass
   :header-rows: 1

   * - run
     - configuration
     - states
     - time
   * - ``messages``
     - 4 requests, safety and stuck states
     - 15,253,716
     - 117 s
   * - ``messages-progress``
     - 3 requests, with the progress check
     - 401,373
     - 12 s
   * - ``pipeline``
     - 3 requests, safety
     - 7,008,205
     - 52 s
   * - ``pipeline-progress``
     - 2 requests, with the progress check
     - 73,494
     - 2 s

.. list-table:: Runs that must fail
   :header-rows: 1

   * - run
     - failure
     - steps
     - states
     - time
   * - ``MERGE_OPENS_SPLIT_FIRST`` false
     - a read misses the newest write before it, in flash
     - 32
     - 1,136,480
     - 32 s
   * - two entries, ``HOLD_LEAVES_TWO`` false
     - deadlock
     - 29
     - 984,773
     - 27 s
   * - ``WALK_BEFORE_OPEN`` false
     - a read resolves through the mapping of an open that has not walked
     - 25
     - 766,119
     - 23 s
   * - cycle model, ``WALK_BEFORE_OPEN`` false
     - a read resolves through the mapping of an open that has not walked
     - 94
     - 554,559
     - 16 s
   * - cycle model, ``ECHO_TO_EXIT`` 0
     - a read misses the newest write before it, in the frame
     - 150
     - 2,733,876
     - 68 s

The ``messages`` run has the least margin under the five-minute limit: it
took 189 s to 210 s on this machine. Rumur's progress check is a fixpoint
over every state, and it is too slow for the message model at four requests,
so ``make -C model model`` checks progress at three requests and safety at
four. In the cycle model the fixpoint does not finish within five minutes
when its target is the idle block, because its paths are hundreds of cycles
long. Its progress target is therefore the nearest event that finishes a
request or a walk, or the idle block. Such events are finite on every path,
so reaching one from every state means that the block can always drain. With
that target the cycle model passed its progress check at three requests once,
with ``LAST_FRAME_FOR_MERGE`` on (6,370,153 states in 225 s), which is too close to the limit for ``make``, so
``make`` runs it at two.

Other runs at four requests in the message model, all with
``LAST_FRAME_FOR_MERGE`` still on, and with the rule named turned off: ``HOLD_LEAVES_TWO`` at three entries (9,422,827 states), and, before the
last revision of the text, ``FENCE_HOLDS_FOR_HITS`` (10,595,915 states) and
``COUNTED_UNFENCE`` (10,668,575 states). All passed. In the cycle model
``ECHO_TO_EXIT`` at 1 passes at three requests (6,196,004 states).

What the models leave out
-------------------------

* ECC. Single and double errors, scrubs and ``ECC_INJECT`` are not modelled.
  A scrub only writes a word invalid, which the models already cover as
  eviction by another fill.
* Failures. Table read and write errors, retries, ``STATUS_ERROR``, merge
  dones with an error and the failed state after ``TABLE_RETRIES`` are not
  modelled. Every page is mapped, so ``STATUS_UNMAPPED`` is not either.
* Several banks. The crossbar, the bank hash and the fences of other banks are
  out, as is the level-1 entry.
* Admission. ``miss_room`` and media credits are not modelled, and the miss
  queue is as deep as the requests of a run.
* Firmware frame pushes and the rule that refuses them.
* Resets. Both models start after the invalidation sweep with empty tables.
* Timing in the message model. Its queues may be arbitrarily slow, which
  covers every latency but not the exact cycles. The cycle model is exact for
  the bank pipeline and admission, but lets the walk engine take any number
  of cycles between its steps, with table reads and writes completing at
  once, and it makes no claim for the four-cycle latency of the walk
  engine.
* Size. Four requests in the message model and three in the cycle model, one
  merge beyond those that frame shortage forces, two frames and two pages in
  one set. A drain needs two failed commits in a row, which these bounds reach
  only barely, and the livelock that drains prevent needs an unbounded stream
  of requests, so no model here can show it.

Directed cases
--------------

Each counterexample is written as a directed case of the testbench's
``+test=cases`` run, in ``tests/cases/model_*.txt``, in the command format that
``tests/cases/README.rst`` describes. Where a race window depends on latencies
that the specification leaves to the RTL, a file holds one case for each gap in
a range, so that some case lands in the window.

.. list-table:: Cases
   :header-rows: 1

   * - file
     - what it races
   * - ``model_merge_unmasked.txt``
     - a write miss just before a merge of its page opens, then reads of its
       line (finding 1)
   * - ``model_hold_open_deadlock.txt``
     - eleven walks of cold pages against fifteen new hold entries in one bank
       (finding 2)
   * - ``model_open_before_walk.txt``
     - reads of other lines of a page right after a change opens its walk
   * - ``model_unfence_race.txt``
     - a write to a frame line while the fence lifts (finding 3, and the
       counted unfence)
   * - ``model_fenced_merge.txt``
     - a fenced write and a merge of its page, with reads across the merge's
       open and commit
   * - ``model_fenced_miss_way.txt``
     - a fenced read of a cached page, then a split of that page
   * - ``model_merge_frame_deadlock.txt``
     - writes during a merge of a split page while another page waits for a
       frame
   * - ``model_write_miss_fill.txt``
     - a read miss, then a write and reads of the same line across the walk
   * - ``model_read_write_order.txt``
     - a read miss of a frame line, then a write of the line
   * - ``model_echo_to_exit.txt``
     - read misses one per cycle, so that each completion follows its request

The fence cases need a bank with one free pending entry, which at full size
means 15 entries in use under the current rule. They hold table writes back
(``hold writes``), so each of the filler splits in bank 1 keeps its entry, and
a sixteenth change fences the bank. The merge frame case needs a free-frame
list with one frame, which the cases run does not hold, so it checks the merge
flow around waiting writes but cannot reach that deadlock.
