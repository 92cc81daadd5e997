==========================
Isonoe-RPF protocol models
==========================

The order of reads, snoops, evictions, fills, retires and slot reuse is the
block's main job, so we checked it in two Murphi models before the
scoreboard, sequencer and lookup RTL were written. The message model follows every request
through the units as messages, and a message that a unit's state does not
expect is an error. The pipeline model runs the lookup cycle by cycle with the
table rows of one set, the slot CAM, the bitmaps and the wait list. Both run at
the smallest size at which requests collide: two slots, two pages in one set,
two lines per page and two wait entries. They are checked with rumur by
``make model``, which runs outside CI.

Message model
=============

``model/rpf_messages.m`` holds the host with its request and snoop FIFOs, the
table entries of the two pages, the slots with the state of each line, the
sequencer and its credits, the transport, the wait list, the staging read
queue, the order queue of ``rpf_order``, the retire, ring table writes and a
core reset alone. Each rule is one message taken by one unit. The lookup is a
single step here, because the races inside it are the pipeline model's job.

A line of a slot is unsent, sent or landed. A sent line has its get in the
transport, and the credit of the get comes back with its fill. A core reset
turns every get still in the transport into a stale one, whose fill arrives
later with the old epoch. The host keeps up to three requests and one snoop
outstanding, and the order queue holds two requests. Pages, slots and queue
entries are scalarsets, so rumur folds states that differ only in their
numbering.

.. list-table::
   :header-rows: 1
   :widths: 36 14 50

   * - Property
     - Kind
     - Holds when
   * - one slot per page
     - invariant
     - no two slots hold the same page
   * - a fetching slot owns its entry
     - invariant
     - the entry of every slot's page says filling in that slot
   * - credits are exact
     - invariant
     - credits held plus gets in the transport equal the credits at reset
   * - no read waits on a landed line
     - invariant
     - every wait entry is on a line of a fetching slot that has not landed
   * - fill for a slot that is not fetching, fill for a line that was not
       asked for, credit returned beyond the count, test-and-set on a free
       slot, staging read of a free slot, retire found its entry changed
     - error in a rule
     - no unit receives a message that its state does not expect
   * - read answered with the data of another page, retired line is not the
       data of its page
     - error in a rule
     - data of a line reaches only reads and the retire of its own page
   * - read looked up while an older eviction of its page is held, eviction
       applied while its page fills, snoop of a filling page answered before
       the page is local
     - error in a rule
     - the order rules of *Isonoe-RPF interfaces*, section Where requests meet
   * - every request and snoop is answered
     - liveness
     - from every state, a state with nothing outstanding can be reached
   * - every fetch retires
     - liveness
     - from every state, a state with every slot free can be reached

Pipeline model
==============

``model/rpf_pipeline.m`` has one rule per core cycle. A cycle takes one choice
of its inputs (what C0 is offered, which fill reaches F1, and whether the
staging banks give a host read a free cycle) and moves every stage at once.
C0 takes the retire's turn to local first, then a replayed read, then a ring
table write or a new read. C1 reads the table and compares the page with the
slot CAM, and waits a cycle when C4 writes the same bank. C2 takes the newest
row. C3 decides and does the test-and-set, and C4 writes the table and
allocates or frees the slot. F1 sets the bitmap bit and wakes the waiting
reads. The wait-list pointer is prepared each cycle for the next one.

The model has two configurations. The set configuration has pages 0 and 1 in
one set with ring writes of a remote entry, which is where table updates
collide. Two pages never need more than two slots, so the slots configuration
adds page 2 in another bank and drops the ring writes. A miss then finds no
free slot and is replayed. Up to three host reads are in flight in both.

.. list-table::
   :header-rows: 1
   :widths: 36 14 50

   * - Property
     - Kind
     - Holds when
   * - one slot per page
     - invariant
     - no two CAM entries hold the same page
   * - a slot's page is filling in that slot
     - invariant
     - the table entry of every CAM entry's page says filling in that slot
   * - no read waits on a landed line
     - invariant
     - every wait entry is on a line that has not landed
   * - slot match is not one-hot, test-and-set on a free slot, allocated
       slot is in use, wait entry handed out while in use, staging read of a
       free slot
     - error in a rule
     - no stage acts on a slot or entry in the wrong state
   * - table write loses an older update
     - error in a rule
     - a C4 write carries the newest state of every other entry in its row
   * - read answered with the data of another page
     - error in a rule
     - a staging read returns a line of the read's own page
   * - every read is answered, every fetch retires
     - liveness
     - as in the message model

The cover properties of both models name the collisions that matter: a read
held behind an eviction, a snoop held while its page fills, the wait list
full, a stale fill on its way to a reused slot, a read queued for a complete
page, a replayed read, a C1 read waiting for a C4 write, an older miss
forwarding its slot into C3, a younger read matching the slot being freed,
both slots busy and a miss waiting for a free slot. Every passing run must
reach all of its covers, so that these collisions are known to happen.

Running the models
==================

``make model`` generates each verifier with rumur, compiles it with
``cc -O2 -mcx16`` and runs it, with its results in ``build/model/``
(``summary.txt``, and for each run the model source, the log and any trace).
Rumur's deadlock detection is off, because an idle cycle is always possible,
and the liveness properties take its place. Every field that means nothing in
a state, such as those of an empty stage or a free slot, is undefined, so that
such states compare equal.

A core reset can happen once in a run, at any point. A reset in the first
state changes nothing but the count, so every state of a run without a reset
is also reached with the reset spent. The liveness properties are checked
there with no reset left to discard the requests, which would otherwise
satisfy them.

The passing runs use ``NUM_THREADS`` threads (4). After them, every rule that a
``FIX_`` constant guards is switched off in turn, and each variant must fail
with its own message. The variants run on one thread, because the
breadth-first search then gives the shortest trace, except the replay variant,
whose deadlock shows only in the liveness check at the end of the search. A
run that does not build, fails when it should pass, passes or fails
differently when it should fail, or runs past 300 s makes the target fail.
The whole target takes about 11 minutes.

.. list-table:: Passing runs (``make model``, rumur v2025.02.02, 4 threads)
   :header-rows: 1

   * - Run
     - Size
     - States
     - Rules fired
     - Time
   * - ``messages``
     - 2 slots, 2 pages, 2 lines, 2 wait entries, 2 credits, 3 requests and
       1 snoop, order queue of 2
     - 1,646,499
     - 10,583,467
     - 75 s
   * - ``pipeline-set``
     - 2 slots, 2 pages in one set, 2 lines, 2 wait entries, 3 reads
     - 714,042
     - 10,784,678
     - 100 s
   * - ``pipeline-slots``
     - the above with page 2 in another bank, no ring writes
     - 1,477,255
     - 9,559,244
     - 116 s

Counterexamples
===============

Each variant below is the model with one rule switched off. Finding names the
design review entry whose fix the rule is. The sequence is the shortest that
rumur found, or for the replay variant the state that the liveness check
found. Each one is a testbench case in ``tests/cases/ordering/``, under the
name of its run.

.. list-table::
   :header-rows: 1
   :widths: 20 10 30 40

   * - Run
     - Finding
     - Property that fails
     - Sequence
   * - ``pipeline-forward-misses``
     - R1
     - one slot per page
     - Two reads of page 0 line 1 in consecutive cycles. The first allocates
       slot 0 at C4 while the second is at C3 without the forwarded
       allocation, so it misses too and takes slot 1.
   * - ``pipeline-row-forward``
     - R2
     - table write loses an older update
     - Misses on pages 0 and 1 of one set in consecutive cycles. The second
       writes back the row it read at C1, with page 0 still remote.
   * - ``pipeline-bank-wait``
     - R2
     - table write loses an older update
     - A miss on page 0, and a read of page 1 that reaches C1 in the cycle of
       the C4 write. Without the wait it reads the old row and its own miss
       writes page 0 back as remote.
   * - ``pipeline-clear-freed``
     - R3
     - test-and-set on a free slot
     - Page 0 has landed in slot 0. A read of page 0 enters C1 while the turn
       to local is at C3 and matches slot 0. The free at C4 leaves the match
       in place, and the read tests the free slot at C3.
   * - ``pipeline-free-after-reads``
     - R3
     - staging read of a free slot
     - A read of page 0 is woken and waits for a staging bank. The turn to
       local passes C3 with the read still queued and frees the slot.
   * - ``pipeline-replay``
     - R3
     - every read is answered (liveness)
     - Slots 0 and 1 hold pages 1 and 2, and a read of page 0 misses with no
       free slot. Held at C3 instead of replayed, it stops C0, so the turn to
       local of neither page can enter and no slot ever frees.
   * - ``pipeline-cam-authority``
     - R6
     - test-and-set on a free slot
     - Page 0 is filling in slot 0 and a core reset follows. The entry still
       says filling in slot 0, and a read of page 0 tests that free slot
       instead of missing.
   * - ``pipeline-wait-pointer``
     - R4
     - wait entry handed out while in use
     - Two reads of page 0 line 1 in consecutive cycles. The miss takes wait
       entry 0, and the pointer for the next cycle, not masked, offers entry
       0 again to the second read.
   * - ``pipeline-fill-bypass``
     - none
     - no read waits on a landed line
     - A second read of page 0 line 1 reaches C3 in the cycle in which the
       fill of that line is at F1. Without the bypass it takes a wait entry
       that the fill's wake-up no longer sees.
   * - ``pipeline-ring-refused``
     - none
     - a slot's page is filling in that slot
     - A miss on page 0 and a ring write of page 0 one cycle later. The ring
       write, not refused, sets the entry remote while slot 0 fills.
   * - ``messages-epoch-drop``
     - R5
     - fill for a slot that is not fetching
     - A read of page 1 misses and sends the get of line 0. A core reset
       follows, and the fill of that get, kept instead of dropped, lands on
       the freed slot.
   * - ``messages-credits-kept``
     - R5
     - credit returned beyond the count
     - The same sequence with the credit count restored by the reset. The
       credit of the old get comes back on top of a full count.
   * - ``messages-cam-authority``
     - R6
     - test-and-set on a free slot
     - A read of page 1 misses, a core reset follows, and the next read of
       page 1 goes to the slot that the entry names.
   * - ``messages-evict-waits``
     - none
     - eviction applied while its page fills
     - A read of page 1 misses, and an eviction of page 1 follows it.
   * - ``messages-hold-behind``
     - R15
     - read looked up while an older eviction of its page is held
     - A read of page 1 misses, an eviction of page 1 is held, and a second
       read of page 1 passes the held eviction.
   * - ``messages-snoop-waits``
     - none
     - snoop of a filling page answered before the page is local
     - A read of page 1 misses, and a snoop of page 1 is answered at once.
   * - ``messages-free-after-reads``
     - R3
     - staging read of a free slot
     - A read of page 1 misses, both lines land, and the retire turns the page
       local and frees the slot before the woken read has had its staging
       read.
   * - ``messages-ring-refused``
     - none
     - a fetching slot owns its entry
     - A read of page 1 misses, and a ring write then sets the entry invalid.

With every rule in place, all three passing runs find no error and reach every
cover property.

Decisions in the models
=======================

Writing the models needed these choices, made before the RTL existed. Where
the RTL chose otherwise, the next section says so.

#. C0 takes the turn to local first, then replayed reads, then ring table
   writes and new requests. The turn to local must come before replays, or a
   miss waiting for the slot that it frees could keep it out.
#. A read that finds no free slot, or no free wait entry, at C3 returns to C0
   with every younger read in C1 and C2, in their order and ahead of reads not
   yet popped, so that reads of one page stay in order. Ring writes and turns
   to local behind it go on. A miss takes a slot and a wait entry in the same
   cycle, and the free-slot choice leaves out the slot that C4 allocates in
   that cycle.
#. At C3 a slot match decides that the page is filling before the row is
   looked at. The row counts only when no slot matches. A slot freed at C4 is
   therefore cleared from the matches at C1, C2 and C3 in the same cycle,
   including the one that C3 decides on.
#. The slot allocated at C4 is forwarded into every request of the same page
   at C1, C2 and C3 in the same cycle. This is the comparison with older
   misses in C2 to C4, seen from C1.
#. The row that enters C3 is the row that the C3 operation writes in the same
   cycle, if it writes the same set, else the row that the C4 operation
   writes, else the macro output. The C3 result is forwarded in the same
   cycle.
#. The turn to local decides at C3. If a read of the slot waits or is queued
   for a staging read, it writes nothing and the retire offers it again later.
#. The wait-list pointer is prepared from the valid bits at the start of the
   cycle, with the entry taken in that cycle masked. An entry freed by a
   wake-up can be given out again from the cycle after next.
#. The wake-up at F1 covers the entries valid at the start of the cycle, and
   the bypass covers a read that tests the same line at C3 in that cycle. A
   read of a slot that C4 allocates in the same cycle finds no line landed.
#. Filling means that a slot holds the page, for ring table writes,
   evictions and snoops as for reads. An entry left filling by a core reset
   has no slot, so a ring write to it is accepted, an eviction applies at once
   and a snoop gets ``SNOOP_REMOTE``. The slot field of an entry is never used
   by a lookup.
#. Held requests of one page are released in arrival order. Those of
   different pages may pass each other. A held snoop holds no later read, and
   only a held eviction holds the reads behind it.
#. The epoch needs one value more than the number of core resets that a fill
   may take to arrive. With 16 values a fill must arrive before the sixteenth
   core reset after its get, so the specification's fifteenth keeps one value
   spare.

Where the RTL differs
=====================

The RTL was written after the models, and five of its choices differ from
theirs. The models still check the rules that the RTL relies on, but not these
mechanisms.

#. C0 order. The model takes the turn to local, then a replayed read, then a
   ring table write or a new read. The RTL takes the turn to local, then a
   ring table access, then the replay of a held entry, then a snoop or a
   request. A ring access can therefore pass a replay in the RTL, which the
   model never tries.
#. A read that cannot proceed. The model sends a read that finds no free slot
   or no free wait entry back to C0 with the younger reads in C1 and C2. In
   the RTL a miss with no free slot goes to the 8-entry held queue at C4, and
   every later request and snoop of its page is held behind it, while other
   pages go on. A read never lacks a wait entry at C3, because C0 admits a
   host operation only when a wait entry is guaranteed for it and for every
   host operation in C1 to C4. The held queue and the admission rule are not
   model-checked. The testbench runs ``+test=slot_reuse`` and ``+test=order``
   exercise them.
#. Row forwarding. The model brings the row up to date on its way into C3,
   from the writes at C3 and C4 in the same cycle. The RTL forwards only the
   row written at C4, into C2 and again into C3, and covers the writer three
   ahead by the C1 wait. It also leaves two empty issue cycles after every
   ring table access, because a ring write can change a tag and tags are not
   forwarded. The model's ring writes keep the tag and need no such gap.
#. Turn to local with reads still queued. The model writes nothing and lets
   the retire offer the turn to local again. The RTL applies it at once, so
   later reads are redirected, and does not allocate the slot again while a
   wait entry or a ready-queue entry names it, so the staging rows stay intact
   for the reads queued on them. The model's "staging read of a free slot"
   stands for a read of rows that a new page owns, which this allocation rule
   prevents in the RTL. The rule itself is not model-checked.
#. Held snoops. In the model a held snoop holds no later read, and only a
   held eviction holds the reads behind it. The RTL holds every later request
   and snoop of a page with any held entry, as *Isonoe-RPF interfaces*
   requires.

What the models leave out
=========================

* The message model takes the lookup as one step. It has no host reset or
  flush, no mode switch and no response FIFO space. A retire is one step, so
  a core reset in the middle of a retire transfer is not modelled. A credit
  returns with its fill rather than before it. Ring writes never write a
  filling state.
* The pipeline model has no evictions, snoops or order queue, which the
  message model covers. An eviction writes the table like a ring write. It
  abstracts the gets and the transport: every line of an allocated slot may
  land in any later cycle, in any order, and there are no stale fills. Staging
  reads are served in order when the banks give a free cycle. Ring writes
  write a remote entry only. The set configuration has no miss without a free
  slot, and the slots configuration has no ring writes.
* Both models allow one core reset per run, so the epoch has two values in
  the message model and its wrap is not checked.
* Slot counts, line counts and credits are the minimum at which requests
  collide, not the design's 16 slots, 64 lines and 32 credits.
