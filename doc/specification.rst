========================
Isonoe-RPF specification
========================

Isonoe-RPF is the remote page fetch engine of one port of a 400G
memory-disaggregation NIC, and the NIC carries two of them. The host's CXL
controller sends line reads, page evictions and snoops. A read of a page that
lives on a remote node takes one of the block's page slots and fetches the page
line by line over the RDMA transport, with the requested line first. The read
is answered as soon as its line lands, and the finished page is then streamed
to the NIC's DRAM controller. From then on the page is local and reads of it
are redirected to DRAM.

The block is hardened flat as one level, ``isonoe_rpf``, in ASAP7 at 900 MHz
(SS, 0.63 V, 100 C). It is built with 12 page slots, which places about
52,000 cells, and has 18 SRAM macros (20 at the planned 16 slots). Ports, registers and the outcome of each request are given
in *Isonoe-RPF interfaces*, which this document does not repeat. The
fakeram and fakeregfile views of the PDK are typical-only, so the figures
below that rest on them are marked as estimates.

Units
=====

Each unit is one module in a file of its own name. The plan's estimates were
made at 16 slots before the RTL was written. The last column counts the flops
of each unit in the netlist of the flow's synthesis run at 16 slots.

.. list-table::
   :header-rows: 1
   :widths: 18 11 45 14 12

   * - Unit
     - Clock
     - Function
     - Plan flops / cells
     - Flops at synthesis
   * - ``rpf_host_if``
     - host, core
     - The request and snoop FIFOs, the reset crossings and the host flush
       handshake
     - 1,900 / 4,000
     - 1,273
   * - ``rpf_async_fifo``
     - host to core
     - Flop FIFO with Gray pointers and a port input register, used as the
       request FIFO (8 x 96) and the snoop FIFO (4 x 67)
     - in ``rpf_host_if``
     - 896 and 359, in ``rpf_host_if``
   * - ``rpf_rsp_fifo``
     - core to host
     - Read data crossing in eight ``fakeregfile_64x64``, a 64-entry header
       FIFO (tag and status) in flops beside them, and the host output
       registers
     - 1,400 / 3,000
     - 1,764
   * - ``rpf_lookup``
     - core
     - Arbitration, the page table pipeline over four ``fakeram_256x128``
       banks, two-way compare and entry update
     - 600 / 3,500
     - 876
   * - ``rpf_scoreboard``
     - core
     - Slot page tags (CAM), a 64-bit line bitmap per slot, the 32-entry wait
       list, the 8-entry ready queue, the test-and-set and wake-ups
     - 3,000 / 7,000
     - 2,848
   * - ``rpf_sequencer``
     - core
     - Get generation, the critical-first arbiter and the get port
     - 900 / 2,500
     - 773
   * - ``rpf_staging``
     - core
     - The staging macros (``fakeram7_256x256``), bank mapping, fill port and
       write, bank scheduling and read muxes
     - 1,600 / 4,000
     - 640
   * - ``rpf_retire``
     - core
     - Two open pages, the retire port with its skid buffer, and the queue of
       turns to local
     - 1,200 / 2,000
     - 1,586
   * - ``rpf_order``
     - core
     - The 8-entry held queue and its replay
     - 300 / 1,000
     - 801
   * - ``rpf_response``
     - core
     - Answer queue, response register and the count of response space
     - not planned
     - 693
   * - ``rpf_mode_ctrl``
     - core
     - Mode-switch sequence, the live select and the persistent registers
       (credits, epoch, get sequence, gets awaiting fills)
     - small
     - 51
   * - ``rpf_core_regs``
     - core
     - Register decode from 0x010 up, table access and counters
     - small
     - 224
   * - ``rpf_ring_node``
     - ring, core
     - Ring node, ``ID`` and ``SCRATCH``, bridge to the core register bus
     - 250 / 1,000
     - 256
   * - ``rpf_clock_mux``
     - fast, slow, scan
     - Glitch-free mux of ``clk_fast`` and ``clk_slow`` with the test input
     - 10 / 30
     - 4
   * - synchronizers in the top
     - all
     - The core reset (``rpf_core_reset``, with its host-side synchronizer
       and acknowledge), the host and ring reset synchronizers and the core's
       view of the other resets and of the mux enables
     -
     - 18 (24 with the present core reset)
   * - total
     -
     -
     - 11,160 / 28,030
     - 11,807

SRAMs, clock gates and synchronizers are used only through the wrappers
``rpf_sram_256x256``, ``rpf_sram_256x128``, ``rpf_regfile_64x64``,
``rpf_clock_gate``, ``rpf_sync`` and ``rpf_reset_sync`` (``rpf_core_reset``
is built from two ``rpf_reset_sync`` and one ``rpf_sync``).

Size
----

The slot count (12, 16 or 20) is set to the value whose placed cell count
lands nearest 50,000. The table compares the plan with the flow's own
synthesis run (``make synth``) and placement run (``make place``) at 16
slots. At 12 slots the same flow gave 49,304 cells at synthesis and 51,836
placed (run place-12-2 in the run table), against 57,733 placed at 16, so the
block is built with 12 slots. The rest of this document gives figures at 16
slots where it says so.

.. list-table::
   :header-rows: 1

   * - Figure at 16 slots
     - Plan
     - Synthesis
     - Placement
   * - cells
     - about 28,000 logic cells, about 50,000 placed
     - 54,697
     - 57,733
   * - flops
     - 11,160
     - 11,807
     - 11,807
   * - clock gates
     -
     - 98
     - 98
   * - standard cell area (um2)
     - 5,500
     - 7,142
     - 8,928
   * - SLVT share of cells
     -
     - 11.7%
     - 5.2%

The flops are close to the plan, but the logic is about twice its estimate.
Most of it is in the 512-bit data registers and their muxes, the slot CAM, the
read tracking per slot over the wait list, and the bitmaps. Placement adds
3,036 cells, mostly buffers from port buffering and electrical repair (8,239
buffers in all after placement).

Lookup pipeline
===============

All requests and snoops, and every operation that reads or writes the page
table, pass through one pipeline in ``rpf_lookup``.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - C0
     - Arbitration, one operation per cycle, in this order of priority: the
       retire's turn to local, a ring table access, the replay of a held
       entry, then a snoop or a request, which take turns when both wait.
       Requests and snoops are decoded here. A malformed one passes through
       the pipeline only to collect its ``BAD_REQUEST`` at C4.
   * - C1
     - Table read at ``bank = page[1:0]`` and ``set = page[9:2]``. The 40-bit
       page is compared with the slot tags, with the held entries and with
       the operations in C2 to C4.
   * - C2
     - Both ways compared on the macro output, or on the row that C4 writes
       when C4 writes the same bank and set.
   * - C3
     - The row is replaced again by a C4 write of the same set. Decision,
       test-and-set, free-slot choice and the wait entry of a miss.
   * - C4
     - Table write (the whole row, both ways), slot allocation, insertion
       into the held queue or completion of a held entry, and the answers
       without data. The allocation queues the critical get at top priority.
   * - C5
     - Get arbitration in ``rpf_sequencer``.
   * - C6
     - Get register at the east port.

An operation waits only at C0 and C1, by three rules.

* C4 owns each table bank's single port. A C1 read that meets a C4 write to
  its bank waits one cycle, and C0 issues nothing meanwhile. The C4 row is
  forwarded into C2 (for the writer two ahead) and into C3 (for the writer one
  ahead), and the wait covers the writer three ahead, so every operation
  decides on the newest row of its set and no update is lost.
* A ring table access is followed by two empty issue cycles, since nothing
  issues while it is in C1 or C2. A ring write can change a tag, and tags are
  not forwarded. The gap also leaves the C1 CAM port free for the ring write's
  own slot check in C3.
* C0 admits a host operation (request, snoop or replay) only when everything
  it could still need is guaranteed for it and for every host operation
  already in C1 to C4: a place in the 8-entry answer queue, a wait-list entry
  and a ready-queue entry. A new request or snoop also needs a free held
  entry, which a replay already owns. No host operation is issued while
  ``host_flush`` is high.

Because of the admission rule nothing after C1 stalls. An operation that
cannot finish goes to the held queue instead.

.. list-table:: Decisions at C3
   :header-rows: 1
   :widths: 16 84

   * - Operation
     - Outcome
   * - read
     - Held if its page has a held entry. Else a slot match goes to the
       test-and-set, a local page is redirected, a remote page (or one
       "filling" with no slot) misses if a slot is free and is held if not,
       and a page in neither way is unmapped.
   * - eviction
     - Held if its page has a held entry or a slot. Else a way hit is
       written remote (node, rpage, slot field 0) and answered
       ``EVICT_DONE``, and a miss is unmapped.
   * - snoop
     - Held if its page has a held entry or a slot. Else ``SNOOP_LOCAL`` or
       ``SNOOP_REMOTE``.
   * - turn to local
     - The entry turns local and the slot is freed. Every held entry becomes
       ready.
   * - ring read
     - The entry as the pipeline sees it goes to ``TBL_DATA0`` to
       ``TBL_DATA3``.
   * - ring write
     - Refused if the present entry is filling and its page is in the slot
       CAM or is being allocated by the C4 operation. Else the whole entry is
       replaced.

The slot CAM, not the table, decides whether a page is filling. An entry that
says filling while no slot holds its page is treated as remote, which is the
state that a core reset leaves behind. If both ways hold the page, way 0 wins.
The one-hot slot match from C1 is updated in C1, C2 and C3 with the allocation
of the C4 operation when it has the same page, so two requests of one new page
share one slot, and the slot freed by a C4 turn to local is cleared from every
younger match. An assertion in ``rpf_lookup`` checks that the match is never
multi-hot.

Held queue
----------

``rpf_order`` holds up to eight entries: evictions and snoops of a filling
page, read misses that found no free slot, and every later request or snoop of
a page that already has a held entry. Their arrival order is kept in an age
matrix. Release is coarse. Whenever a page turns local, a held entry completes
or a slot becomes free, every entry is marked ready, and ready entries are
replayed through C0 oldest first. A replay that has to wait again keeps its
entry, so the entries of one page never change order. A replay carries the
set of valid entries older than its own, and C3 holds it again behind any of
them that holds its page. A freed entry's row of the age matrix is cleared,
so an operation that reuses the entry while an older entry's replay is in
flight is never taken for an older one. An entry is freed only
when its replay completes at C4. Replays cost lookup cycles only while entries
are held.

Two consequences are visible at the ports. A read miss that finds no free slot
holds back every later request and snoop of its page, so an eviction behind it
waits and the read fetches with the node and remote page from before the
eviction. A snoop that follows a read miss of a remote page waits until the
page has been fetched and retired, and is answered ``SNOOP_LOCAL``.

Miss path
---------

On an idle block the request is popped from the request FIFO in C0. Counting
that cycle as cycle 0, the miss allocates its slot in cycle 4, the sequencer
picks its critical get in cycle 5 and ``get_valid`` is high in cycle 6. The
RTL's own count is therefore 6 cycles from C0 to the get register, the same at
12, 16 and 20 slots. The testbench cannot see C0. Its workload run counts from
the second ``clk_core`` edge after the host edge that accepted the request,
the earliest edge at which the request could be popped, to the edge that
launches the critical get, and reports 7. The extra cycle is spent in the
request crossing before C0. The limit is 7 cycles, so the RTL has one cycle
spare by its own count and none by the testbench's. Contention (a C1 wait, a
ring table gap or a replay) is outside the limit. In 400G mode 6 cycles are
6 x 1.111 = 6.7 ns. The table macros sit at the north-east of the middle band
next to the sequencer and the get pins, so no stage carries a long wire.

Test-and-set
------------

The scoreboard's test-and-set at C3 takes one cycle, because a read and the
fill of its line can arrive in the same cycle. Everything that can be decoded
earlier is. The slot match comes one-hot from C2, and the read's line and the
landing fill's slot and line come decoded one-hot. The cycle holds an AND-OR
select of the slot's bitmap bit, the same-cycle fill bypass, and the set of a
wait entry. The wait entry is prepared in the cycle before. The pointer is kept
if it was not used, and otherwise replaced by the first free entry other than
itself, so two reads in consecutive cycles never share an entry. A read miss
takes its wait entry at C3 too, against the slot that C4 allocates. The
free-slot choice is made at C3 from registered state, with the slot being
allocated by C4 masked out.

The plan estimated the select over 16 slots and 64 lines, the bypass and the
set at about 800 ps against the 1,078 ps left of a 1,111 ps cycle after 33 ps
of uncertainty. The placed design meets setup at SS in 400G (see Timing
budgets).

Up to 32 reads wait on missing lines. Because of the admission rule a request
can stay in the request FIFO while fewer than 32 reads wait, when operations
in flight could still need the free entries.

Fill, staging and retire
========================

A fill is taken into the port registers at the east edge (F0). Tag and data
are loaded every cycle and qualified by the valid, so they need neither a load
enable nor a clock gate, and the epoch is compared on the way in. In F0 the
line is written into its bank straight from the port register, unless its
epoch is stale, in which case it is dropped and counted in ``CNT_DROP``. In F1
the line's bitmap bit is set and the reads waiting on it wake, so the data is
in the bank one cycle before the bitmap shows the line. A get is sent only for
a slot that owns its staging rows, so a fill always has space. ``fill_ready``
is a register, low in core reset (from the edge at which it is entered, see
Resets) and while the core is drained, switching or held.

Woken reads move to the 8-entry ready queue, one per cycle in cycles without a
C3 test, and a read whose line has landed at C3 goes there directly. The ready
queue feeds the host reads of the staging banks in order.

A page is complete when its bitmap is full and no read of its slot waits. The
retire opens complete pages lowest slot first, two at a time, and sends their
64 lines. After a page's last line has been taken, its turn to local goes into
a 4-entry queue to C0, which gives it top priority, and ``CNT_RETIRE`` counts
the page. The turn to local clears the slot's CAM entry at once, so later reads
are redirected. The slot is allocated again only when no wait entry and no
ready-queue entry names it, so its staging rows stay intact until the reads
queued for them have been served. A bitmap is cleared when its slot frees.

The retire port is a set of output registers loaded by enable, with a one-entry
skid buffer behind them and one staging read in flight. A read is issued only
when the port register, the skid buffer and the read in flight can take it,
and when the turn-to-local queue has room for a last line. The valid is held
with its address and data until ``ret_ready``.

Staging banks
-------------

A bank is one west macro (line bits 255:0) and one east macro (bits 511:256)
sharing one address. With ``B = SLOTS / 4`` banks, the global line
``g = slot x 64 + line`` is stored in ``bank = g mod B`` at ``row = g div B``.
Each slot count then needs 256 rows per bank, which is the macro's depth, and
consecutive lines of a page fall in consecutive banks. At 16 slots the bank is
``line[1:0]`` and the row ``{slot[3:0], line[5:2]}``. For any B the mapping
is split through two small constant tables, ``slot x 64 = base x B + rest``
and ``line = quotient x B + remainder``, so that ``bank = (rest + remainder)
mod B`` and ``row = base + quotient``, plus one where ``rest + remainder``
reaches B. The fill registers the table outputs with its tag ahead of F0 and
adds them after it. The retire keeps one row counter for each bank of each
open page, loaded when the page opens and stepped on each read from that
bank, because the line that it picks is always the lowest one left in its
bank. A divider in these paths missed setup by 335 ps at 12 slots.

.. list-table::
   :header-rows: 1

   * - Slots
     - Banks B
     - Staging macros
     - Rows per bank
     - Slot 5, line 9 (g = 329)
   * - 12
     - 3
     - 6
     - 12 x 64 / 3 = 256
     - bank 2, row 109
   * - 16
     - 4
     - 8
     - 16 x 64 / 4 = 256
     - bank 1, row 82
   * - 20
     - 5
     - 10
     - 20 x 64 / 5 = 256
     - bank 4, row 65

Bank scheduling and throughput
------------------------------

Each bank does one operation per cycle. The fill write has the first claim and
is always taken. The retire claims the bank of its candidate line, which it
always picks off the fill's bank. One host read per cycle, from the head of the
ready queue, goes to a bank that neither of them uses, and only when response
space has been counted for it. With three or more banks a bank is always left
for it. The host read avoids the retire candidate's bank even while the retire
port stalls, so ``ret_ready`` reaches only the bank enables and not the bank
address. A retire whose skid buffer is full gives up its claim, so a stalled
retire port leaves the banks to host reads. The cost is one retire read slot
when the port resumes after a stall.

The retire may send a page's lines in any order. Each of its two open pages
has a mask of the lines still to send. Each cycle the older page sends its
lowest remaining line that is not on the fill's bank, and if it has none the
younger page does. A page's lines are spread evenly over the banks, so the
retire stalls only when the remaining lines of both open pages all sit on the
fill's bank. That happens near the end of a page when no second page is
complete, and at that point the retire has caught up with the fills, so the
stall costs no throughput. With the transport and the DRAM controller never
stalling, the block takes one fill line and sends one retire line per core
cycle. The testbench's workload run requires at least 995 of each per 1,000
core cycles and measures 1,000 and 1,000.

Responses
---------

``rpf_response`` writes the response crossing, one response per cycle. Line
data from a host staging read goes straight into the 512-bit response
register. Answers without data wait in the 8-entry answer queue for a cycle
without line data. The crossing's ``rsp_free`` is a register that shows a
write only some cycles after the core started the response, and the host's
reads 3 to 4 core cycles late, so it never overstates the space. The core
therefore starts a host read only while ``rsp_free`` exceeds the responses
started in the last four cycles (host reads and answers), and takes an answer
from the queue only while one more entry than that is free, so that line
reads are never shut out. The count is conservative by up to three of the 64
entries.

Ordering
========

The order of reads, snoops, evictions, fills, retires and slot reuse is the
block's main job. Outcomes where requests meet are listed in
*Isonoe-RPF interfaces*, section Where requests meet. The design rules behind
them are these.

* An eviction or snoop of a filling page is held until the page has retired
  and is local, and is then replayed through C0.
* Every later request and snoop of a page that has a held entry (an eviction,
  a snoop or a miss without a free slot) is held behind it, and the entries of
  one page are replayed in arrival order. Otherwise a read could pass an
  eviction, find the page local after its retire, and be redirected to a page
  that the host has already given up.
* A read of a filling page that was accepted before an eviction of that page is
  answered from the slot before the page retires.
* A ring table write is a pipeline operation in order with the requests ahead
  of it. It is refused when the entry's page is filling.

Two Murphi models check these rules at a small size, the message exchange
between the units and the lookup pipeline cycle by cycle. *Isonoe-RPF protocol
models* gives what they check, and where their choices differ from the RTL.

Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Drives
   * - ``clk_fast``
     - 1.111 ns
     - NIC PLL output A
     - core in 400G mode, the mux's fast-side flops
   * - ``clk_slow``
     - 1.667 ns
     - NIC PLL output B, asynchronous to A
     - core in 200G mode, the mux's slow-side flops
   * - ``clk_host``
     - 1.000 ns (10 ns in shift)
     - CXL controller, asynchronous
     - host domain
   * - ``clk_ring``
     - 10 ns
     - asynchronous
     - ring domain
   * - ``scan_clk``
     - 10 ns
     - tester
     - core in scan shift, through the mux's test input

``clk_core`` is the output of ``rpf_clock_mux`` and drives the core and all
table and staging macros. It is not an SDC clock. In each mode exactly one
source reaches it, fixed by case analysis on the live select and
``test_mode``.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - Core clock
   * - ``400g`` (main)
     - 0
     - ``clk_fast``
   * - ``200g``
     - 0
     - ``clk_slow``
   * - ``shift``
     - 1, with ``scan_en`` 1
     - ``scan_clk``, with the host and ring domains shifting at 100 MHz

The mux brings the select into each source's domain through a flop on that
source's rising edge and an enable flop on its falling edge, each side waiting
until the other side's enable has dropped. The first flop samples on the rising
edge because the select comes from a ``clk_core`` register at the end of the
tree, and a falling-edge flop would leave that path half a period less the
tree's insertion. On the clock path each source passes one gate, with its enable
and ``test_mode`` low, and the three inputs (``scan_clk`` with ``test_mode``
high) are combined by one cell. The RTL writes AND gates and an OR, and the
netlist has NAND2 gates and a NAND3, whose rising and falling delays match
more closely. Synthesis maps this gate for gate, so each
clock appears once and no restructuring can make a hazard. The old clock
stops two or three of its falling edges after the select changes, and the new
one starts two or three of its own falling edges after the old enable has
fallen, both in their low phase. The unit testbench of the mux measured no
phase at the output shorter than 555.5 ps (the ``clk_fast`` half period) and
gaps up to about 4.17 ns. The select must not change again until the switch it
started has completed, because a change in the middle of a switch can turn
both enables on. The mux has no reset and settles from any power-up state
within about three edges of each source once the select is stable.

Mode switch
-----------

The get, fill and retire ports cannot hold a transfer through the clock gap, so
a switch is a drained sequence in ``rpf_mode_ctrl``. Its states are those of
``MODE_STATUS``.

#. Running. A ``MODE_CTRL`` write with bit 1 starts the switch and the state
   goes to draining.
#. Draining. No new get is sent. Misses still take slots and queue their gets,
   and the retire port keeps sending. A count of gets awaiting their fill goes
   up with each get sent and down with each fill accepted, stale fills
   included. Once it is zero and all 32 credits are back, the retire starts no
   new line, and when its output path (port register, skid buffer and read in
   flight) is empty the state is drained. The core then holds ``get_valid``,
   ``fill_ready`` and ``ret_valid`` low.
#. Switching. One cycle later the core moves the live select, and it waits,
   through ``rpf_sync``, until the mux reports the new source on and the old
   one off.
#. Held. The core runs on the new clock with its ports quiet, and ignores
   ``fill_valid`` and ``get_credit``. It stays here until a second
   ``MODE_CTRL`` write, with bit 2, after software has moved the transport and
   the DRAM controller to the new clock. The state then returns to running.

The drain waits for all 32 credits, and not only for the fills, because a
credit returned during the clock gap would be lost. A lost credit per switch
would hang the block after enough switches. The block does not resume by itself
after the switch, because the transport and the DRAM controller still run on
the old clock until software moves them. A page whose retire had started
before the switch sends its remaining lines after the resume. The host port
keeps working throughout, and only reads that wait on a missing line wait for
the resume.

Persistent registers
--------------------

The live select (``MODE_STATUS`` bit 0), the count of completed switches, the
credit count, the count of gets still waiting for their fill, the fill epoch
and the get sequence number are initialised only by a full reset. The core
recognises a full reset when ``rst_core_n``, ``rst_host_n`` and ``rst_ring_n``
are all seen asserted at once in the core domain, the host and ring resets
arriving through ``rpf_sync``. A core, host or ring reset alone keeps them. The
select cannot be reset by the core reset, since a core reset alone would then
change the mode under the transport, and it cannot go without a reset, since
the power-up mode would be random. Credits count ``get_credit`` during a core
reset and ignore it in the held state.

A core reset alone while draining or drained returns the state to running with
the mode unchanged, because the select has not moved yet. In the switching or
held state it keeps the state, and a switch whose new clock is running goes on
to held, so a core reset never resumes the ports under a transport that has
not changed clock. ``MODE_STATUS`` bit 4 is cleared by a core reset.

Resets
======

Each reset pin is asynchronous at the pin and synchronized by an
``rpf_reset_sync`` in its own domain, placed next to that domain's sinks (the
host's in the north band). ASAP7's scan flops have no asynchronous reset, so
all resets inside the block are synchronous and active high. A crossing FIFO is
cleared when either side is in reset, and a port's ready is low while the logic
behind it, on either side of a crossing, is in reset.

A reset synchronizer passes both edges of its pin through three flops, so a
reset takes effect three edges of its clock after the pin falls (four if the
first flop goes metastable) and ends as many edges after the pin rises. The
other side of a crossing sees it through an ``rpf_sync``, two or three edges of
its own clock later. The host ports can therefore still accept a transfer for
up to about four ``clk_host`` cycles after ``rst_host_n`` falls, before the
host reset takes effect, and such a transfer is discarded with the rest. A
crossing side zeroes its pointers at once when it sees the other side's
reset, but waits four cycles in its own reset, so that the other side has
blocked its reads before the pointers jump.

The core reset must not take effect while the host ports are still open, yet
the host side would see the core's own synchronized reset two or three
``clk_host`` edges late. So ``rpf_core_reset`` gives ``rst_core_n`` a second
synchronizer on ``clk_host``, among the host sinks, whose output closes the
request and snoop ports at once. That output returns to the core through an
``rpf_sync`` as an acknowledge, and the core reset is a flop that rises when
the core's own synchronizer and the acknowledge both show the reset and falls
when both have dropped. The core therefore enters reset at the third
``clk_core`` edge after the ports have closed, and leaves it only after the
host side has seen the pin high, so a new reset always waits for a fresh
acknowledge. Until the core reset takes effect the core runs on, and requests
accepted before the ports closed can still be answered.

The core's own ports must close at the edge at which the core enters reset,
not one edge later, since a port register that the reset clears would still
take a transfer at the next edge. So ``rpf_core_reset`` also gives out the
core reset flop's next state. ``fill_ready`` and ``ret_valid`` are cleared
by it, and the sequencer sends no get while it is high, so the credit count
and the get sequence number, which the reset keeps, count only gets that
left.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Core reset, from the ``rst_core_n`` edge
     - 400G
     - 200G
   * - Last host transfer accepted (third ``clk_host`` edge)
     - 3.0 ns
     - 3.0 ns
   * - Core in reset, and ``get_valid``, ``fill_ready`` and ``ret_valid``
       low (third ``clk_core`` edge after that)
     - 6.4 ns
     - 8.0 ns
   * - Core out of reset, after the rise
     - 6.4 ns
     - 8.0 ns
   * - ``fill_ready`` high, after the rise
     - 7.5 ns
     - 9.7 ns
   * - ``host_req_ready`` and ``host_snp_ready`` high, after the rise
     - 9.4 ns
     - 11.0 ns

The times are the latest at any phase of the rated clocks, rounded up to
0.1 ns, each synchronizer resolving at its first edge. Each one that goes metastable adds a cycle of its
clock. The testbench's ``core_reset_ports`` run measures the last acceptance
at the third ``clk_host`` edge (3.0 ns) and ready again after 9.9 ns in 400G
and 10.8 ns in 200G, counted to the first ``clk_host`` edge that samples it
high. Its ``core_reset_transport`` run (64 resets in each mode, the fall
stepped across the ``clk_host`` cycle, with a fill on offer and gets to send)
takes the last fill and get 6.143 ns after the fall in 400G and 7.895 ns in
200G, and sees ``fill_ready`` raised 7.331 ns and 9.196 ns after the rise, at
12 slots.

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Reset alone
     - Clears
     - Keeps
   * - ``rst_core_n``
     - Pipelines, slots, bitmaps, wait list, ready queue, held queue, answer
       queue, retire and its queue of turns to local, core
       registers other than the persistent ones, all host requests held in
       the core, and the three crossings
     - Credits, epoch (incremented as the reset ends), get sequence, mode and
       switch state, table SRAMs
   * - ``rst_host_n``
     - Host domain and the three crossings, and through the flush handshake
       all host requests and snoops held in the core
     - Slots and their fetches, which complete and retire
   * - ``rst_ring_n``
     - Ring node, ``SCRATCH`` and any command in flight
     - Core registers and the mode

The ring node keeps its framing of header and data words through a ring
reset, so a command cut by the reset is dropped whole and its data word is
never read as a header. Its output word register clears one edge after the
reset takes effect, so ``ring_out_valid`` is that register gated with the
reset, and no word leaves the node in reset. A core register access in progress when the ring
resets is finished by the core side of the bridge, which returns to idle
before the ring's next command can start. After a core reset alone the ring
side still requests, so the access is repeated. An access whose completion
the ring had not yet seen can then be carried out twice.

Minimum lengths
---------------

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Reset
     - Minimum
     - What it must cover
   * - ``rst_core_n``
     - 32 ``clk_core`` cycles (35.6 ns in 400G, 53.3 ns in 200G)
     - The host side's synchronizer and the acknowledge (6.4 ns in 400G,
       8.0 ns in 200G before the core enters reset), then eight core cycles
       for the host side of the crossings to see the core reset through its
       own synchronizer and clear. The unit testbench of the host interface
       passes at eight core cycles with both core clocks.
   * - ``rst_host_n``
     - 32 ``clk_host`` cycles and 32 ``clk_core`` cycles
     - Three host synchronizer cycles, then the core side of the crossings must
       see the host reset through two core cycles, clear, and raise
       ``host_flush``. The slower clock sets the time, so 53.3 ns in 200G.
   * - ``rst_ring_n``
     - 32 ``clk_ring`` cycles (320 ns)
     - Three synchronizer cycles and the ring node's four-cycle arrival
       delay. Words wait four ``clk_ring`` cycles on arrival, one more than
       the synchronizer takes to release, and are kept only if the reset seen
       then is low. A command sent in the first cycle after ``rst_ring_n``
       rises is therefore taken whole, and a shorter reset can leave a command
       that is still in the delay alive. A reset of fewer than about six ring
       cycles can also stop a node between a forwarded header and its data
       word, and the next node then takes the following command's header as
       that data word. The ring node's unit testbench loses framing this way
       at 1 to 5 cycles and keeps it from 6 to 31 (three seeds each).
   * - full reset
     - all three overlapping for 320 ns
     - The ring reset reaching the core (30 ns plus two core cycles), the
       select's move to 400G (a gap of up to about 4.2 ns), and 32 ``clk_fast``
       cycles of core reset after it, about 75 ns in all.

Each minimum is at least four times what its logic needs. All clocks must run
while a reset is asserted, because the resets are synchronous.

Host flush
----------

A host reset alone must not leave host reads in the core, because the host
reuses its tags after the reset and an old read would return data under a new
request's tag. ``host_flush`` is a core-domain register that rises three or
four core cycles after the host reset, and only while ``host_flush_ack`` is
low. While it is high every pipeline stage drops its host operations, the held
queue, wait list, ready queue, answer queue and response register are cleared,
and no host read or host operation is issued. The core raises
``host_flush_ack`` after two cycles of ``host_flush``. ``host_flush`` falls in
the cycle after the acknowledge is seen with the host reset no longer seen,
and the acknowledge falls one cycle later. The host side keeps
``host_req_ready`` and ``host_snp_ready`` low from the host reset until it has
seen the core side busy and then idle again, which raises them at most one
core and five host cycles after the acknowledge falls, and well within the 64
``clk_host`` cycles after the reset ends that *Isonoe-RPF interfaces* allows.
A core reset during the handshake drops the acknowledge, and the core
acknowledges again after its reset. After a full reset the ready outputs
therefore wait for the acknowledge too. Fetches already under way are not
affected.

Host reset in the core domain
-----------------------------

The synchronized host reset is brought into ``clk_core`` twice, each time
through its own two-flop ``rpf_sync``. The copy at the top of the block feeds
only the full reset detection in ``rpf_mode_ctrl``, and the copy in
``rpf_host_if`` feeds only the host flush and the clearing of the three
crossings. A metastable first flop can put the two copies one core cycle apart
at either edge of the host reset. Neither decision reads both copies, and
each one looks at a level that lasts much longer than that cycle:

* The flush starts on the first cycle that its copy is high and ends only
  after its copy is low again and the acknowledge has been seen. The host
  side waits for the flush to be seen busy and then idle, whichever cycle
  that is.
* A full reset is recognised in every cycle in which the core reset and both
  copies of the other resets are high. A full reset overlaps the three resets
  for 320 ns, about 290 core cycles in 400G, so a shift of one cycle at either
  end changes nothing. The persistent registers are initialised in every one
  of those cycles, and the flag that keeps the epoch from advancing is set in
  the first of them.
* A host reset alone, or with a core reset alone, never meets a high ring
  reset, so its copy never makes a full reset.

Resets that overlap for only a cycle or two are taken as a full reset or not
depending on where each synchronizer resolves. A single synchronizer would
leave the same choice, so the two copies add no case of their own. The unit
testbench ``rpf_host_reset_copies_tb`` drives the copy at the top from the
``rpf_host_if`` copy moved by one core cycle ahead to two behind, separately
at the rising and the falling edge (16 offsets), from a random state of every
flop. At each offset it runs a host reset alone, a host reset together with a
core reset, and a full reset, all at their minimum lengths, and checks the
flush, the ready outputs within 64 host cycles, a snoop answered after the
reset, and the persistent registers (epoch, credits and the select). Every
offset passes. With ``+stuck_copy`` the top copy never sees the host reset and
the testbench fails, because the full reset is not recognised.

Link restart after a core reset
-------------------------------

The credit count and the fill epoch are kept so that the link with the
transport restarts without a reset of the transport.

* The credit counter keeps counting ``get_credit`` during a core reset, so
  credits for gets sent before the reset are neither lost nor counted twice.
  The count stays at or below 32.
* The epoch (4 bits, in the get tag) is incremented when a core reset alone
  ends. A fill whose epoch differs from the current one is accepted, writes
  nothing, wakes nothing and is counted in ``CNT_DROP``.
* The epoch has 16 values, so a fill delivered after 16 core resets would match
  again. The transport must deliver each fill before the fifteenth core reset
  that follows its get, which keeps one value spare.
* Entries left filling have no slot after the reset and are treated as remote,
  so the next read of such a page fetches it again under the new epoch.

Timing budgets
==============

Setup uncertainty is 3% of each period and hold uncertainty 8 ps.

.. list-table::
   :header-rows: 1

   * - Clock
     - Modes
     - Period (ps)
     - Setup uncertainty (ps)
   * - ``clk_fast``
     - all
     - 1,111
     - 33
   * - ``clk_slow``
     - all
     - 1,667
     - 50
   * - ``clk_host``
     - 400g, 200g
     - 1,000
     - 30
   * - ``clk_host``
     - shift
     - 10,000
     - 300
   * - ``clk_ring``
     - all
     - 10,000
     - 300
   * - ``scan_clk``
     - shift
     - 10,000
     - 300

Each port's outside delay is a share of the period of the clock that times it
in that mode, counted from the mean clock arrival at the block's port
registers. The core ports are timed on the source that reaches ``clk_core``.

.. list-table::
   :header-rows: 1

   * - Ports
     - Share
     - 400g (ps)
     - 200g (ps)
     - shift (ps)
   * - ``host_*``
     - 40%
     - 400
     - 400
     - 4,000
   * - ``get_*``, ``fill_*``
     - 50%
     - 556
     - 834
     - 5,000
   * - ``ret_*``
     - 45%
     - 500
     - 750
     - 4,500
   * - ``ring_*``
     - 40%
     - 4,000
     - 4,000
     - 4,000

The tightest inside budget is the fill input in 400G mode, 1,111 - 556 - 33 =
522 ps for the pin buffer, the wire and the setup of a register in the east
margin. The data of every port is registered next to its pin. Two ready inputs
go further. ``host_rsp_ready`` reaches the read address and enable of the eight
register files in about three gates, because the host side reads a stalled
entry again (the register file holds its read data for one cycle only), and
this path uses the port's inside 60% of the ``clk_host`` period.
``ret_ready`` reaches the retire's read decision and the staging bank enables,
but not the bank address.

The macros' clock to output is 218 ps in the typical view, taken as 240 ps with
the 10% derate, and their setup and hold are 50 ps, taken as 55 ps (estimates).
A table read at C1 leaves about 1,111 - 33 - 240 = 838 ps in C2 for the two
way compares, which is why the decision waits for C3.

At placement, with ideal clocks at SS in 400G mode, the worst setup slack is
+26.8 ps (from the C4 register of ``rpf_lookup`` to the table write enable) and
the worst hold slack +10.8 ps before any hold repair. On the routed layout
the signoff command times all three modes at SS, TT and FF with extracted
parasitics. In route-12-18 the worst setup slack is +17.5 ps and the worst hold
slack +7.4 ps. The clock tree report passes at TT and FF, and at SS the
latest ``clk_core`` sink is 8 ps over the 350 ps insertion budget.

Floorplan
=========

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
   * - ``fakeram7_256x256``
     - 33.25 x 84.0
     - 8
     - 8 x 2,793.0 = 22,344
   * - ``fakeram_256x128``
     - 16.72 x 84.0
     - 4
     - 4 x 1,404.5 = 5,618
   * - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 8
     - 8 x 234.1 = 1,873
   * - total
     -
     - 20
     - 29,835

The plan took about 5,500 um2 of standard cells and 53% starting utilization,
so that the core needed (29,835 + 5,500) / 0.53 = 66,700 um2, or about
217 x 304 um in a 1.4:1 portrait outline. The flow sizes the core from the
cell area it reads at the floorplan, which is 7,624 um2 at 16 slots. The core
then needs (29,835 + 7,624) / 0.53 = 70,677 um2, and is set at
224.42 x 315.09 um (70,714 um2) in a die 1.08 um larger all round, 226.58 x
317.25 um (1.400:1). The macro bands alone need a core of at least 215 x 304
um. After placement the cells and macros fill 55.3% of the core.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Band (y, um)
     - Contents
   * - 0 to 168
     - Staging in two columns, west (bits 255:0) and east (bits 511:256), each
       two macros wide and two high, back to back. Two macros high is
       2 x 84 = 168 um. The outer macro's pins face
       the side margin and the inner one's the hub. The hub holds the fill
       write, bank control, bitmaps and read muxes, with the keep-out at its
       foot and the clock mux, the core and ring reset synchronizers and the
       ring node beside it. The west margin holds the retire output registers
       and the east margin the fill input registers.
   * - 180 to 264
     - The four table macros in a row at the north-east, 12 um above the
       staging columns (84 um high, which sets the band), the lookup pipeline, slot CAM and wait list in the centre,
       and the sequencer and get registers at the east edge.
   * - 279 to 315
     - The eight crossing macros in facing pairs, 36 um below the top of the
       core, the host FIFOs, the response
       header FIFO and the host output registers under the north pins.

Across the staging band, 15 um margins and two columns of 2 x 33.25 = 66.5 um
leave a hub of 224.42 - 30 - 133 = 61.4 um. The keep-out is 30 x 30 um at the
middle of the south edge of the die (x 98.3 to 128.3 um), under the hub, with
15.7 um of hub on each side. It holds no cells and no M1 to M5 shapes. Fill enters beside
the east column and retire leaves beside the west column, so only the fill's
low half and the retire's high half cross the hub, on M6. Channels at macro pin
edges are at least 10 um wide, for the hold delay cells at about 3,800 macro
inputs (2,128 staging, 552 table, 1,136 crossing).

At 12 or 20 slots each staging column loses or gains one macro, and the outline
is derived again in the same way.

Pins
----

Pins on the north and south edges are on M5 and pins on the east and west edges
on M4. Both layers have a 0.048 um track pitch in the kit's technology LEF. A
pin on every third track (0.144 um) leaves two free tracks between pins, and
all interfaces fit at that pitch with room to spare. The flow uses every
sixth track (0.288 um) on the bus edges, which still fits, and spreads the
south pins wider still.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Bits
     - At 0.144 um
     - At 0.288 um
     - Room
   * - north
     - ``host_req_*`` 98, ``host_snp_*`` 69, ``host_rsp_*`` 532
     - 699
     - 101 um
     - 201 um
     - 224 um
   * - east, upper
     - ``get_*``
     - 130
     - 19 um
     - 37 um
     - 84 um (middle band)
   * - east, lower
     - ``fill_*``
     - 529
     - 76 um
     - 152 um
     - 174 um (staging band)
   * - west
     - ``ret_*``
     - 561
     - 81 um
     - 162 um
     - 174 um (staging band)
   * - south
     - ``ring_*`` 34, clocks 5, resets 3, test 18
     - 60
     - 9 um
     - 17 um
     - 194 um beside the keep-out

The 512-bit host response, fill and retire buses are the three wide ports, and
their pin order is part of the hand-off.

Clock trees
===========

``clk_core`` and ``clk_host`` each have an 80 ps skew limit and a 350 ps
insertion limit from the block pin at SS, through the mux for ``clk_core``. The
insertion is budgeted before the tree is built.

.. list-table::
   :header-rows: 1

   * - Stage of ``clk_core``
     - Budget at SS (ps)
   * - pin buffer
     - 20
   * - ``rpf_clock_mux`` (a NAND2 gate and a NAND3)
     - 70
   * - trunk from the mux up the hub, double-width M7
     - 170
   * - clock gate and leaf buffers
     - 90
   * - total
     - 350

Clock cells on both trees are SLVT, a few hundred cells well inside the 35%
SLVT ceiling. Each clock pin has a BUFx6f pin buffer beside it, ``scan_clk``
included. The root of ``clk_core`` is the mux beside the keep-out. Its
trunk buffer feeds the south half of the core and, through a second buffer
at the middle of the core, the north half. In each half an H-tree splits
the core's boxes in fours, twice, down to sixteen register taps (boxes of
about 52 x 36 um). Every root and node of the H-tree stands at the centre
of the sinks below it, not at the centre of its box, which often lies on a
macro. The clock gates of each half have an H-tree of their own beside it,
fed from the same trunk net, so that a gated branch starts one stage
earlier and the gate's delay is paid ahead of its gated tree. Each gate tap
drives the clock gates of its box directly. The gated branches are the
latest of the tree, so the gate H-tree takes the shortest way: each of its
buffers stands at the point of its gates' bounding box nearest to the
buffer above, and a node that would stand within 15 um of the buffer above
is left out. Before the gate H-trees are built, every clock gate is moved
to the centre of the registers that it drives. The tree builder moves the
gates there in any case, and a gate sorted by its placed position could
end up in the other half, at the end of a long wire from its tap. The tree builder builds below
every register tap and every gated net, all listed, because a gated branch
left out is not built or balanced. It puts a root buffer behind each tap,
which is taken out again, so that the tap buffer drives the first level of
its tree. Clock nets are routed on
M6 and M7 alone. ``clk_host`` enters at the south and has a trunk of its own up
the hub to its sinks, which end in an H-tree over their box. Registers that
face a port use load enables instead of clock gates, so they stay within
sign-off's window around their mean arrival.

After the tree builder, the macro clock pins are hung on the register trees
(next section). Each H-tree node of ``clk_core`` is then delayed at its input
towards the latest register leaf, from the roots down, so that the south
half waits for the north half in a few delay chains. Every leaf group (a
clock gate with the leaves below it, or one leaf buffer) is then moved
towards a target 25 ps ahead of the latest register leaf (``clk_host``
keeps its median): an early group gets delay buffers in front of it, and a
late clock gate is clocked from a net higher up its tree. A net takes a
raised gate or a macro buffer only within its driver's load limit (the
load at which its edge at SS reaches 50 ps), and a gate only where the
nearest pin's edge is at most 40 ps. Three rounds are run, each legalized,
and each reads the leaves below every H-tree node as well as below the taps,
so that a macro buffer raised above its tap is still balanced.

That balance rests on estimated wires, and the routed clock nets that cross
the staging columns, whose M6 tracks carry the buses, come out slower than
their estimate. The layout is therefore routed twice. On the first route's
extracted parasitics, the clock trim takes out the tree-stage delay buffers
above every sink later than 328 ps at SS, the lowest one first, and puts
delay buffers in front of every leaf net that then starts more than 68 ps
before the latest sink. The ceiling leaves 22 ps of the limit for what comes
after it: the final route has moved branches by up to 17 ps against the
first route, the ECO moves the latest sink by about 2 ps, and shift mode
ends 2 ps after 400g. The final route starts again from the trimmed
layout. The first ECO round then delays any clock gate whose registers all
start more than 74 ps before the latest sink, on the short net from the gate
to its buffer.

The budget above is not kept stage by stage, but the total is. The pin
buffer and the mux take about 48 ps, the trunk to the north half about
80 ps, and the H-tree levels and the tree builder's levels the rest. On the
routed layout of run route-12-14 the latest sink arrives at 337 ps at SS in
400g (338 ps in shift) and the skew is 60 ps. Skew and insertion are measured from the pins over all
sinks of each tree, macros included, by ``tests/clock_tree_report.tcl`` at
the tree stage (``make check-tree``, ``make check-clocks``) and on the routed
layout with extracted parasitics (``make check-clocks-final``). A placed trunk
at the floorplan stage was not built.

Macro clock pins
----------------

Macro clock pins are placed early in the skew window, about 20 ps ahead of the
mean register arrival and not after it. A late macro clock adds to the
macro's input hold. With 55 ps of hold and 8 ps of uncertainty, the data path
into a macro (clock to output of the launching register, wire and delay cells)
must take at least 63 ps plus the macro clock's lateness against the launching
register.

.. list-table::
   :header-rows: 1

   * - Macro clock
     - Minimum data delay into the macro
   * - 40 ps late
     - 63 + 40 = 103 ps
   * - at the mean
     - 63 ps
   * - 20 ps early
     - 63 - 20 = 43 ps

Hold delay cells and the channels are sized from the early arrival. Setup into
the macros is checked with the same offset, leaving 1,111 - 33 - 55 - 20 =
1,003 ps from the launching edge at SS. Paths out of the macros gain the
20 ps.

Power
=====

Rails are on M1 and M2, with a mesh on M5 and M6 over core and macros. The M5
straps connect the macros' M4 pins. Straps on M7, M8 and M9, 10.8 um apart,
carry the block's supply pins, where the drop analysis feeds the grid.
Signals route on M1 to M7 only.

The macros draw 8 x 6 + 4 x 3 + 8 x 1.5 = 72 mW, of which 48 mW is in the
staging columns, so the mesh is densest there. At 0.63 V that is 114 mA for
the macros alone (estimate). The static drop limit is 3% per rail, 19 mV on
VDD and 19 mV on VSS at SS. The block is hardened flat, so no lower level
shares the limit. The drop of the NIC's grid up to the block's supply pins
comes on top of it and is budgeted at the NIC level.

Test
====

Scan chains are per clock domain, at most 2,000 flops each, and are stitched
after placement. Their number is fixed by the eight scan ports. The plan's
estimates are at 16 slots. The placed counts are those of the 12-slot design,
from the scan shift check on the final netlist of run route-12-4.

.. list-table::
   :header-rows: 1

   * - Domain
     - Chains
     - Ports
     - Flops, plan
     - Flops, placed
     - Per chain, placed
   * - core
     - 5
     - 0 to 4
     - about 8,900
     - 9,220
     - 1,844
   * - host
     - 2
     - 5, 6
     - about 2,100
     - 1,820
     - 910
   * - ring
     - 1
     - 7
     - about 250
     - 212
     - 212

The core count includes the core side of the response crossing, whose header
FIFO is written on ``clk_core``. At 12 slots the core is 780 flops short of the
10,000 that five chains allow, and at 16 slots (9,771 placed) it was 229 short. Each slot adds its tag, bitmap and get state,
so at 20 slots the core would not fit five chains (estimate).

The clock mux's four flops stay out of the chains. They run on ``clk_fast``
and ``clk_slow`` ahead of the mux, which clock no chain, and values
shifted into them could turn both sources on at once when test mode ends. The
flow leaves them out of the scan replacement, and the unit testbench of the
mux covers them.

Clock gates are explicit ``rpf_clock_gate`` instances with ``scan_en`` as their
test enable. At 16 slots there are 98: the slot tags (16), the bitmaps (16),
the node and remote page of each slot in the sequencer (16), the wait-list
entries (32), the ready-queue entries (8), the held entries (8), and the
retire skid buffer and the response register (one each).

Verification
============

The self-checking testbench is written from *Isonoe-RPF interfaces* against a
reference model, at the design's 12 slots, and passes at 16 and 20 as well.
It has sixteen tests in twelve runs, selected by ``+test=NAME`` (a run may
name several, separated by commas, with a full reset between them). Its
workload run reports ``fill_lines_per_kcycle`` and ``retire_lines_per_kcycle``
(at least 995 each, measured 1,000 each) and ``miss_to_get_cycles`` (at most
7, measured 7). Unit testbenches cover the clock mux (switching, phase widths
and power-up), the host interface (both core clocks, stalls and short resets),
the ring node, the macro models and a four-state reset of the periphery. The
floorplan check holds the placed design to its outline, utilization,
keep-out, pin edges, macro orientation, routing layers and scan chains. The
skew and insertion report of each clock tree runs in every mode at SS, TT
and FF, on the clock tree stage's database with wires estimated from
placement (``make check-clocks``) and on the routed layout with extracted
parasitics (``make check-clocks-final``, part of ``make signoff``). It fails
on a tree over its skew, insertion or slew limit.
*Isonoe-RPF design review* names the run that covers each known hazard.
