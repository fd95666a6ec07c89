Mutants
=======

Each level draws 30 mutants over all modules and 20 more in control logic
with ``signoff run signoff/LEVEL.toml --only mutants -j 3``. The draw
follows from the RTL alone, and all runs below see the same mutants. A
mutant counts as caught when one of the testbench runs fails or hangs. The
specification's bars are 26 of 30 and 14 of 20 at each level.

The top-level testbench ``rme_tb`` tests the bank and the walk engine in
place, through the ports of the top. Each partition also has a testbench at
its ports (``rme_bank_tb``, ``rme_walk_tb``), at first listed as an extra
testbench (``[[extra_bench]]``) in its sign-off configuration. Extra
testbenches count in all runs except a release, which counts only the
testbench that the design names, then ``rme_tb``. Both partitions have
since made their testbench the one that the design names and ``rme_tb`` the
extra one (sections on the walk engine's and the bank's testbench).

The first run used the testbench as it then stood in the checkout. The tests
under "Survivors answered by a test" were written against its survivors,
and the last ``rme_tb`` run used the testbench with all of them. The
partition testbenches came after that, as a third attempt on what ``rme_tb``
could not reach.

.. list-table:: Mutants caught
   :header-rows: 1

   * - level
     - draw
     - landing run
     - first run
     - last ``rme_tb`` run
     - with the partition testbench
   * - ``rme``
     - all
     - 25 of 30
     - 27 of 30
     - 27 of 30
     - (none)
   * - ``rme``
     - control
     - 14 of 20
     - 16 of 20
     - 19 of 20
     - (none)
   * - ``rme_bank``
     - all
     - 20 of 30
     - 22 of 30
     - 25 of 30
     - 28 of 30 (``bank-signoff-6``)
   * - ``rme_bank``
     - control
     - 12 of 20
     - 16 of 20
     - 17 of 20
     - 19 of 20 (``bank-signoff-6``)
   * - ``rme_walk``
     - all
     - 20 of 30
     - 23 of 30
     - 23 of 30
     - 26 of 30 (``walk-signoff-6``)
   * - ``rme_walk``
     - control
     - 13 of 20
     - 15 of 20
     - 15 of 20
     - 16 of 20 (``walk-signoff-6``), also 16 by ``rme_tb`` alone with case
       ``commit_without_way``

The top meets both bars. With their testbenches the bank and the walk
engine meet both bars too, and ``signoff run`` passes its mutant check at
all three levels. By ``rme_tb`` alone the bank and the walk engine miss the
bar over all modules. A release counted ``rme_tb`` alone at the time and
failed there (next section). At the top, mutant 17 (an enable of a way macro
held on) was set aside by signoff as a change of a RAM's idle pins and
replaced by mutant 30.

Release run
-----------

``--release`` runs all checks and refuses ``--only``. We therefore ran the
release in a build folder that holds no partition layout::

    signoff run signoff/rme_bank.toml --release -j 4 --out build/rel_bank_after
    signoff run signoff/rme_walk.toml --release -j 4 --out build/rel_walk_after

The netlist, layout and timing checks then fail at once on the missing
files (see "Unchecked"). The design, ``bench``, coverage and mutant checks
run in full on the RTL with ``rme_tb`` alone, as they would at a release.
The "before" runs used the testbench of the last ``rme_tb`` run above, and
the "after" runs add case ``held_frame_counts`` (next section).

We also ran ``signoff run signoff/LEVEL.toml --only
lock,design,bench,mutants -j 4 --out build/mut_LEVEL_after`` with the
partition testbench. These runs caught as many mutants as ``bank-signoff-6``
and ``walk-signoff-6`` in the first table. Their mutant check also notes the
share caught by ``rme_tb`` alone (83.3% and 85.0% for the bank, 80.0% and
80.0% for the walk engine), which agrees with the release runs.

.. list-table:: Mutants caught at release
   :header-rows: 1

   * - level
     - draw
     - before, ``rme_tb`` alone
     - after, ``rme_tb`` alone
   * - ``rme_bank``
     - all
     - 25 of 30
     - 25 of 30
   * - ``rme_bank``
     - control
     - 17 of 20
     - 17 of 20
   * - ``rme_walk``
     - all
     - 23 of 30
     - 24 of 30
   * - ``rme_walk``
     - control
     - 16 of 20
     - 16 of 20

A release run took 7 min 44 s for the bank and 8 min 34 s for the walk engine
at four threads, most of it in the mutant check (462 s and 512 s). The runs
with the partition testbenches took 5 min 22 s and 6 min 7 s.

Neither partition reaches 26 of 30 by ``rme_tb`` alone. The bank's five
survivors are two that no input reaches (2, 23) and three that the top's
ports cannot show (8, 16, 18). This makes 25 of 30 the most that ``rme_tb``
can catch in the bank. The walk engine's six are four equivalent ones (5,
16, 18, 22) and two that change only timing at the top (3, 28), which puts
its ceiling at 24 of 30. The arguments are in the sections below. Only a
testbench at the partition's ports catches bank 8, 16 and 18 and walk 3 and
28, and the release runs above did not count one.

Survivors answered by a test
----------------------------

.. list-table::
   :header-rows: 1

   * - level, number
     - change
     - test that now fails
   * - bank 9
     - entry 0 may retire on a lookup (``update`` stuck at 1 in
       ``retiring``)
     - case ``lookup_after_retire``
   * - bank 13
     - bit 2 of ``up_seq`` lost at the bank's input register
     - case ``quiet_retire_keeps_cache``
   * - bank 25
     - bit 62 of entry 4's wait mask stuck at 0
     - ``+test=splits``, each line of a cold page written and read back
   * - bank 106
     - an open of an existing entry 14 leaves its state alone
     - the merge in cases ``pending_table_bank0`` to ``3``
   * - top 4
     - bit 3 of walk context 7's sequence number stuck at 0
     - case ``quiet_retire_keeps_cache``
   * - top 92
     - bit 5 of entry 14's wait count stuck at 1 in bank 3
     - cases ``last_entry_fill_bank0`` to ``3``
   * - top 94
     - walk context 4 marks the line-map record changed after each commit
     - the DRAM model's check that a table write changes its record
   * - top 97
     - a new split entry 14 in bank 2 starts with an empty wait mask
     - the reads across the open in cases ``last_entry_bank0`` to ``3``
   * - walk 9
     - walk context 7's held frame is not counted against firmware pushes
     - case ``held_frame_counts``

Bank 9 uses a property of the crossbar, which loads a bank's update fields
only with an update. A lookup therefore reaches the pending table with the
operation, sequence number and wait count of the last update to its bank. In
``lookup_after_retire`` page q takes hold entry 0 with one wait and then
waits in its walk for a frame, while the failed table read of page p retires
p's hold entry with sequence number 0 and wait count 1. The next lookup of q
matches those fields, the mutant frees q's entry, and a read of the line
that q wrote returns the old data::

    ERROR cycle 9546: read tag 1b7 (page 91a604f line 5, bank 0) returned stale
    data, the line's value before its newest write

Bank 13 and top 4 make a retire fail on a quiet page, which the
specification rules out, since a retire fails only while new accesses keep
waiting. The walk engine then commits again, and the commit writes the
cache. In ``quiet_retire_keeps_cache`` page p, served by walk context 7,
commits 13 batches, so its sequence number is 13 (bits 2 and 3 set). While
its last write-back is held, page y of the same set loads its line-map
word, and after p retires a read of y must resolve. With either mutant the
extra commit writes p's line-map word back over y's::

    ERROR cycle 13586: case file tests/cases/cases.txt: read of page y line
    frame did not leave resolved

Bank 25 needs its page in entry 4. Changes to pages of one bank, with their
table writes held, take entries 0 to ``used - 1`` in order, and the walk of
a cold page then opens entry ``used``. Each line of that page is written and
read two requests later, and the read waits on the mask bit of its line. The
run now does this for entries 0 to 10::

    ERROR cycle 19222: read tag 522 (page 6ddea61 line 62, bank 0) returned
    stale data, the line's value before its newest write

Bank 106 is reached only by ``PT_OPEN_MERGE``. Entry 14 cannot be a hold
entry, because a hold needs three free entries. An open therefore finds it
taken only when the merge context opens its page the second time. The
pending-table cases hold entries 0 to 13 and then merge a split page of the
bank, and a write to a frame line during the merge must wait. The merge's
frame line is picked before the merge starts, since ``frame``
gives line 0 once a merge is in progress.

Top 92 fails only when no access waits between a walk's open of entry 14 and
its commit, because the commit then carries the open's wait count of zero
against a register that reads 32. The new ``last_entry_fill`` cases open
entry 14 for a cold read that meets no other access and then read the page,
which must hit. Top 97 needs a read of a line whose write is still pending
after the open of entry 14, so the ``last_entry`` cases read the written line
every other cycle across the open.

Top 94 writes a line-map record back that did not change. The DRAM model now
fails a table write that leaves a record in use unchanged (a page
entry, or the line-map record of a page whose entry says split)::

    ERROR cycle 973: table write at 306dddf010 leaves the record as it was

Walk 9 shows only while context 7 holds a frame that it has popped and not
yet given to a split. In the ordinary flow that is the few cycles between
the pop and the write's service, which no port shows. The case
``held_frame_counts`` makes the hold last as long as the completions are held
back. Bit-sets whose table writes are held keep contexts 0 to 6 busy, and
the write to p, which needs a split, takes context 7 and waits on an empty
list. With ``media_cpl_ready`` low, four reads of a cold page then use the
four completion credits. Once context 7 takes the first frame that firmware
pushes, it cannot serve the write, and the specification counts that frame
against all later pushes. Of 34 pushes the design takes 32, and the list
stops at 31. The mutant takes the 33rd as well::

    ERROR cycle 150090: case file tests/cases/cases.txt: FREE_FRAMES is 32, expected 31

The case needs the cold page's four completions to be sent before the first
push, and it waits 300 cycles for a walk that takes about 30.

Survivors caught by the partition testbenches
---------------------------------------------

``rme_bank_tb`` drives one bank at its ports as the crossbar does. In each
cycle it checks all fields that the specification defines against a
port-level model of the bank. Its ``table`` and ``fence`` runs take all 16
pending entries, and a check thus reaches each entry whichever index an
allocation takes. ``rme_walk_tb`` drives the walk engine with a bank model
and an AXI4 DRAM model and checks each completion, the batch and drain
rules, the way that each commit writes and the table left in DRAM.

.. list-table::
   :header-rows: 1

   * - level, number
     - change
     - test that now fails
   * - bank 8, 100
     - entry 8 (14) retires without comparing the sequence number
     - ``rme_bank_tb +test=table``: a retire with a wrong sequence number is
       refused, and the masked line still waits
   * - bank 16
     - an echo carries ``rs_target`` set
     - ``rme_bank_tb``, on each echo
   * - bank 18
     - entry 5 reports a change on a masked line
     - ``rme_bank_tb +test=table``: the second write to a changed line
       waits with ``rs_alloc`` low
   * - bank 99 (control)
     - entry 7 counts its sequence number from ``number | 4``
     - ``rme_bank_tb +test=table``: the open and first commit of a hold
       entry return 0 and 1
   * - walk 3
     - after a write without a pop the free-frame flags come from the old
       count
     - ``rme_walk_tb +test=drain``: a write that needs a frame after a drain
       waits on one completion credit, and the frame is pushed a cycle before
       that credit returns, so the mutant commits before serving it
   * - walk 28
     - bit 5 of the merge context's batch end inverted
     - ``rme_walk_tb +test=batches``: a read stream during a merge, where
       the mutant serves records that arrived after serving began ahead of
       the batch's commit
   * - walk 107 (control)
     - waiting page 14 always counts as having a miss record
     - case ``commit_without_way`` in ``rme_tb`` and ``rme_walk_tb
       +test=fill``: a page whose open found no way commits into none

Some of the lines they printed::

    ERROR cycle 860: PT_RETIRE of page 8540810: rs_ok is 1, expected 0
    ERROR cycle 271: PT_NONE of page 8540810: rs_target is 1, expected 0
    ERROR cycle 561: write of page 5ad80be line 53: rs_alloc is 1, expected 0
    ERROR cycle 742: PT_OPEN_SPLIT of page 861ad13: rs_seq is 4, expected 0
    ERROR cycle 146738: case file tests/cases/cases.txt: read of page q line 3 did not leave resolved

The drain test depends on the frame-push and credit latencies as they stand.
A change to either can make it stop catching mutant 3 or fire on a correct
design.

Out of reach of the top's ports
-------------------------------

Apart from walk 107, which ``rme_tb`` catches too, the mutants in the table
above change nothing that a check written from the specification can see at
the top. The bank's fields reach the top only through the crossbar and the
walk engine, which read them as the list below says. The walk engine's two
mutants change only when something happens, not what.

.. list-table::
   :header-rows: 1

   * - level, number
     - why ``rme_tb`` cannot see it
   * - bank 8, 100
     - A retire comes only from the context that owns the page, and it
       carries the sequence number from the echo of that context's last open
       or commit. A context waits for each update's echo before it pushes the
       next. The number therefore always matches, and the comparison decides
       nothing.
   * - bank 99 (control)
     - The walk engine takes the sequence number from each echo and hands it
       back with the next commit or retire, so a count that starts elsewhere
       is carried through and still matches.
   * - bank 16
     - An echo has ``rs_resolved`` low and rides in a slot with no request,
       and the exit reads the target only for a resolved request with
       status OK. The set bit never reaches ``media_req_target`` or
       ``media_req_addr``.
   * - bank 18
     - A lookup that must wait leaves as ``REC_WAIT`` whatever the change
       flag says, so the mutant only raises ``rs_alloc`` on a waiting record.
       The walk engine reads ``rs_alloc`` on a record only to mark that the
       page has a pending entry, and the page of a committed entry is owned
       by a context that has marked it already.
   * - walk 3
     - After a push or return into a list of no frame or one, the flags rise
       a cycle late, and the next pop waits a cycle. Whether a write that
       needs a frame is served before a commit after a drain or after it then
       depends on the cycle in which the frame lands against the last
       completion credit. Both orders are correct, and the top's ports fix
       neither of those cycles.
   * - walk 28
     - The merge context's batch ends at a slot 32 away, and it goes on
       serving records that arrived after serving began and commits later.
       Slots are taken lowest first, so the batch runs until the list empties
       or the queue holds more than 32 records. The commit and each
       completion come out as before, only later.

For walk 28 we tried streams of 20 to 120 reads of one line, one read every
one, two or three cycles, during the first batch of a merge, each followed by
a read that had to leave resolved. The mutant failed that check only with
60 and 80 reads every two cycles and with 30 every three, and the design
itself failed it with 40 reads every two cycles. We did not add the check,
because it measures how fast the commit follows the stream, which the
specification does not bound.

Survivors that remain
---------------------

The arguments rest on three facts of the design. ``ECC_INJECT`` flips only
codeword bit 21, or bits 21 and 22, and nothing else writes a cache word
with wrong check bits. The only syndromes a decoder sees are therefore 0, 27
with odd parity and 7 with even parity. One walk context owns a page from
its first record to its retire, and it alone pushes updates for the page. An
update enters E1 only in a cycle with no request at E0.

.. list-table:: Bank
   :header-rows: 1

   * - number
     - change
     - why no test sees it
   * - 2
     - the line-map decoder flips data bit 87 on ``~odd`` and syndrome 95
     - Equivalent. Syndrome 95 is not reached, and the flip stays 0 as in
       the original.
   * - 23
     - bit 4 of the position compared for the lookup's own map bit held at 1
     - Equivalent. The only odd syndrome is 27, the position of line 0's
       map bit, which has bit 4 set already. No other line has position 11
       or 27.
   * - 92 (control)
     - entry 8 opens every entry in the merge state
     - Equivalent. Entry 8 then stands in the merge state where it should
       be in the split state. The entry reads its state only as hold (00) or
       committed (11), and split (01) and merge (10) behave alike.

The walk engine's arguments below hold at its ports as well as at the top.
"Under the bank" means for any bank that keeps to the bank's specification,
as the bank model of ``rme_walk_tb`` does. The walk engine's ports carry the
records of each page in pipeline order, and each context waits for an
update's echo before it pushes the next.

.. list-table:: Walk engine
   :header-rows: 1

   * - number
     - change
     - why no test sees it
   * - 5
     - page bit 6 of each miss-queue record stuck at 1 in the regfile
     - Equivalent. Only record bits 31:0 are read back (wait count,
       ``rs_alloc``, kind, write, line and tag). The page, bank and hit
       reach the contexts through the waiting-page registers and the page
       match, not through the record store.
   * - 16
     - context 0 may close with ``failed`` set
     - Equivalent. ``failed`` is set only by a table write that failed on
       all tries, which happens between a commit and its retire, with
       ``has_entry`` set. A failed context does not ask to retire.
       ``has_entry`` then stays set, and ``quiet`` is already low.
   * - 18
     - context 4 keeps its frame after a push back
     - Equivalent. ``keep`` is read only with a push. A walk context pops a
       frame only when the write at the head of its list needs a split,
       and the next examine of that write uses it. Contexts 0 to 10
       therefore do not push a frame back.
   * - 22
     - context 2 starts with ``last_wseq`` 4
     - Equivalent under the bank. The value reaches the ports only as
       ``up_wseq`` of a commit or retire. An open that allocates loads it
       from the echo, and an open of a hold entry is followed by serving
       the change that made the entry, which loads its count. The error path
       serves its records before it retires as well.
   * - 97 (control)
     - context 8 does not close on a push back
     - As 18. The push does not happen in contexts 0 to 10.
   * - 99 (control)
     - the update fields load in each cycle
     - Not visible to anything that keeps to the interface. ``up_valid``
       is unchanged, and the fields change only in cycles with
       ``up_valid`` low, where the specification defines none of them and
       a bank ignores them. The crossbar at the top and ``rme_walk_tb``
       read them only with ``up_valid``.
   * - 100 (control)
     - context 0 loads ``last_wseq`` from the echo of each open
     - Equivalent under the bank. The echo of an open of a hold entry
       returns the count of the records that reached the walk engine
       before it, and the first batch serves them all before the commit,
       which leaves the same value.
   * - 106 (control)
     - context 5 keeps ``lm_changed`` after a successful commit and clears
       it on a successful open or retire
     - Equivalent under the bank. After a successful commit the entry masks
       no line, and each record counted before the next commit is a change,
       which sets the flag again. A write to a line in the frame resolves
       in the bank and does not reach the walk engine.

.. list-table:: Top
   :header-rows: 1

   * - number
     - change
     - why no test sees it
   * - 10
     - bank 3's line-map decoder flips data bit 98 on syndrome 98 instead
       of 106
     - Equivalent. Neither syndrome is reached.
   * - 15
     - one stage of the admission's in-flight count resets to 1
     - Equivalent. The stage shifts out within 7 cycles after ``rst_n``,
       while ``host_req_ready`` stays low for the 256-cycle sweep.
   * - 30
     - the walk engine takes an update credit in each cycle
     - Timing only. The credit count runs down, wraps and no longer holds
       updates back, but the top's queue of two does not overflow at one
       push per cycle. Admission lets a request reach E0 only in a cycle
       that starts with at most one update queued, which leaves room for a
       push. In a cycle without a request at E0 a queued update enters E1
       and frees its place. Updates only enter earlier.
   * - 96 (control)
     - entry 11 of bank 0 takes the hold state when an open allocates it
     - Equivalent. A new split entry masks all lines until its clean
       commit, and hold and split differ only for unmasked lines.

Changes to the first run's testbench
------------------------------------

The pending-table cases checked that a write to a frame line and a read of
another line of each committed page leave resolved, 100 cycles after eleven
splits. When the free-frame list ran short, the last splits had not
committed yet and the check failed. Once the tests above were added, it
failed on the bank level's signoff build with no mutant switched on and
passed on the RTL, and in the first run it had counted top 30 as caught for
that reason alone. The cases now wait until all splits are done before the
check, and top 30 survives as argued above.

The read stream across the open in the ``last_entry`` cases kept the entry
busy past the writes that follow it. These writes then waited instead of
being changes, and bank 22 and 93 (``is_change`` of entry 14) were no longer
caught in a check against single mutants. The cases now wait for all
requests of the page before those writes.

The walk engine's testbench at sign-off
---------------------------------------

The walk engine's design now names ``rme_walk_tb`` as its testbench, and
``rme_tb`` is its extra testbench. A release therefore counts
``rme_walk_tb`` alone. Its new runs and the scratch runs behind these
figures are in ``walk_bench.rst``. By ``rme_walk_tb`` alone the level
reaches 26 of 30 and 16 of 20 (run ``a3``), and with ``rme_tb`` as well the
same (run ``s3``). The survivors are the eight in the walk engine table
under "Survivors that remain", which no input at the walk engine's ports can
show. All other mutants, and with them all that ``rme_tb`` had caught at
this level, are now caught at the walk engine's ports.

The bank's testbench at sign-off
--------------------------------

``rme_bank_tb`` is now the bank's sign-off testbench and ``rme_tb`` an extra
testbench (``bank_bench.rst``). A release therefore counts the bank's
mutants by ``rme_bank_tb`` alone. The draw is the one above. We ran the
testbench alone from a scratch copy of ``signoff/rme_bank.toml`` without the
extra testbench, on the same design file.

.. list-table:: Bank mutants by ``rme_bank_tb`` alone
   :header-rows: 1

   * - run
     - all
     - control
     - survivors
   * - ``bank-bench-alone-1``, six runs before ``workload`` and ``masks``
     - 26 of 30
     - 19 of 20
     - 2, 9, 23, 25 and 92 (control)
   * - ``bank-bench-alone-2``, all eight runs
     - 28 of 30
     - 19 of 20
     - 2, 23 and 92 (control)
   * - ``bank-bench-2``, with ``rme_tb`` as extra testbench
     - 28 of 30
     - 19 of 20
     - 2, 23 and 92 (control)
   * - ``bank-release-2``, ``--release``
     - 28 of 30
     - 19 of 20
     - 2, 23 and 92 (control)

Mutants 9 and 25 were caught only by ``rme_tb``'s cases. The new run
``+test=masks`` now catches both at the bank's ports. It opens all 16
entries as new splits and reads all 64 lines of each page, and a wait-mask
bit stuck at 0 in any entry then lets a read through (mutant 25, bit 62 of
entry 4). It commits them clean and reads each line again, then takes 14
hold entries, each masking one written line, and reads all lines of those.
Last, it sends for each hold entry a retire of a page with no entry,
carrying that entry's sequence number and wait count, and reads the entry's
page in the next cycle. The bank holds those fields into the lookup. With
mutant 9, entry 0 retires there and the next read of the written line
resolves::

    ERROR cycle 3295:  read of page 5e71589 line 48: rs_kind is NONE, expected WAIT
    ERROR cycle 1299:  read of page 5eee11d line 62: rs_kind is NONE, expected WAIT

The first line is mutant 9 and the second mutant 25, each in the mutated
netlist that ``signoff`` wrote for ``bank-bench-alone-1``, built with the new
testbench. Neither run fails without a mutant.

The three survivors are equivalent at the bank's ports as well, because the
arguments in the bank table above rest on the bank's logic and not on the
top. At its ports the bank writes a cache word only from its encoders, or as
zero during the sweep, which is a word with correct check bits.
``up_inject`` flips codeword bit 21 alone or bits 21 and 22 after encoding,
whatever the value of the port. The random words that the SRAMs return
before the sweep has written them reach no output, because no lookup is
taken before ``st_ready``.

Unchecked
---------

``rme_tb`` does not check the cycle of an update's slot, a frame pop or a
commit against a model. Timing-only mutants are therefore out of its reach,
and only the drain and batch tests of ``rme_walk_tb`` pin two of those
cycles. Each new test was first run against its mutant in the mutated
netlist that signoff writes, built with the changed testbench. The scores
above come from full signoff runs only.

The release runs failed all checks that need a netlist or a layout, since
none was built in their folder, and they say nothing about those checks.
The top level was not run again after ``held_frame_counts`` was added. Its
mutant figures above come from the ``rme_tb`` before that case.
