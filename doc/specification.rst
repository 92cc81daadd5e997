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
(SS, 0.63 V, 100 C). It has about 50,000 placed cells and 20 SRAM macros at the
planned 16 slots. Ports, registers and the outcome of each request are given
in *Isonoe-RPF interfaces*, which this document does not repeat. The
fakeram and fakeregfile views of the PDK are typical-only, so the figures
below that rest on them are marked as estimates.

Units
=====

Each unit is one module in a file of its own name. Sizes are estimates at 16
slots, taken before the first synthesis.

.. list-table::
   :header-rows: 1
   :widths: 18 12 52 18

   * - Unit
     - Clock
     - Function
     - Flops / cells
   * - ``rpf_host_if``
     - host
     - Request FIFO (8 x 96) and snoop FIFO (4 entries) in flops, the
       response read side and the host output registers
     - 1,900 / 4,000
   * - ``rpf_rsp_fifo``
     - core to host
     - Read data crossing in eight ``fakeregfile_64x64``, with a 64-entry
       header FIFO (tag and status) in flops beside them
     - 1,400 / 3,000
   * - ``rpf_lookup``
     - core
     - Arbitration, the page table pipeline over four ``fakeram_256x128``
       banks, two-way compare and entry update
     - 600 / 3,500
   * - ``rpf_scoreboard``
     - core
     - Slot page tags (CAM), a 64-bit line bitmap per slot, the 32-entry wait
       list, the test-and-set and wake-ups
     - 3,000 / 7,000
   * - ``rpf_sequencer``
     - core
     - Slot allocation, get generation, get credits and the get port
     - 900 / 2,500
   * - ``rpf_staging``
     - core
     - The staging macros (``fakeram7_256x256``), bank mapping, fill write,
       retire and host read scheduling, read muxes
     - 1,600 / 4,000
   * - ``rpf_retire``
     - core
     - Completed page queue, the retire port with its skid buffer, and the
       turn to local
     - 1,200 / 2,000
   * - ``rpf_order``
     - core
     - Evictions and snoops held against a filling page, and the requests held
       behind them
     - 300 / 1,000
   * - ``rpf_mode_ctrl``
     - core
     - Mode-switch sequence, the live select and the persistent registers
     - small
   * - ``rpf_core_regs``
     - core
     - Register decode from 0x010 up, table access and counters
     - small
   * - ``rpf_ring_node``
     - ring
     - Ring node, ``ID`` and ``SCRATCH``, bridge to the core register bus
     - 250 / 1,000
   * - ``rpf_clock_mux``
     - fast, slow, scan
     - Glitch-free mux of ``clk_fast`` and ``clk_slow`` with the test input
     - 10 / 30

SRAMs, clock gates and synchronizers are used only through the wrappers
``rpf_sram_256x256``, ``rpf_sram_256x128``, ``rpf_regfile_64x64``,
``rpf_clock_gate``, ``rpf_sync`` and ``rpf_reset_sync``. The logic is about
28,000 cells at synthesis (estimate). Hold delay cells at the macro inputs,
the clock trees and buffering make up most of the rest. The first synthesis
counts cells at 16 slots, and the slot count (12, 16 or 20) is then set to the
value that lands nearest 50,000 placed cells.

Host read pipeline
==================

All requests, and all operations that write the page table, pass through one
pipeline in ``rpf_lookup``.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - C0
     - Arbitration between the request FIFO, the snoop FIFO, replayed misses,
       the retire's turn to local, ring table operations and evictions
       released by ``rpf_order``.
   * - C1
     - Table read at ``bank = page[1:0]`` and ``set = page[9:2]``. The page is
       compared with the slot tags and with every older miss still in C2 to C4.
       Bank and set are compared with those in C2 to C4.
   * - C2
     - Both ways compared on the macro output, or on the newest copy of the
       row forwarded from an older operation still in the pipeline.
   * - C3
     - Decision. A local page is redirected, a filling page goes to the
       test-and-set, a remote page is a miss and a page in neither way is
       unmapped.
   * - C4
     - Slot allocation, table write, and the critical get queued at top
       priority.
   * - C5
     - Get arbitration.
   * - C6
     - Get register at the east port.

C4 owns each bank's single port. A C1 read that meets a C4 write to its bank
waits one cycle. Because a set is read at C1 and written at C4, the newest
copy of a row in C2 to C4 is forwarded into C2, so two operations on one set
do not lose an update.

The slot CAM, not the table, decides whether a page is filling. An entry that
says filling while no slot holds its page is treated as remote, which is the
state that a core reset leaves behind. The older misses in C2 to C4 forward
their allocations to younger requests of the same page, so a slot match is
always one-hot and two requests of one new page share one slot. A slot freed by
the retire is cleared from the match of all younger requests. A miss that
finds no free slot is held in ``rpf_order`` and replayed from C0 once a slot
frees, so the operation that frees a slot does not queue behind it. A slot is
freed only when no read of it is waiting or queued
for a staging read.

Miss path
---------

A miss leaves the request FIFO in C0 and its critical get is at the east port
in C6, six cycles later. The limit is 7 cycles, so one cycle is spare. The
limit applies to an idle block, and contention (a C1 read behind a C4 write, or
a replay) is outside it. In 400G mode the path is 6 x 1.111 = 6.7 ns. The
table macros sit at the north-east of the middle band next to the sequencer and
the get pins, so no stage carries a long wire.

Test-and-set
------------

The scoreboard's test-and-set at C3 takes one cycle, because a read and the
fill of its line can arrive in the same cycle. Everything that can be decoded
earlier is. The slot match comes one-hot from C2, and the read's line and the
fill's slot and line come decoded one-hot. The cycle itself holds an AND-OR
select of the slot's bitmap bit, the same-cycle fill bypass, and the set of a
wait entry. The wait entry is chosen by a free-entry pointer prepared in the
cycle before from the valid bits, with the entry being taken in that cycle
masked out. Two reads in consecutive cycles therefore get different entries.

The select over 16 slots and 64 lines, the bypass and the set are estimated
at about 800 ps, against the 1,078 ps left of a 1,111 ps cycle after 33 ps of
uncertainty.

Up to 32 reads wait on missing lines. A read of a missing line that finds the
wait list full waits in the request path until an entry frees.

Fill, staging and retire
========================

A fill is registered at F0 and written at F1, which also sets the line's bitmap
bit and wakes the reads waiting on it. A get is sent only for a slot that owns
its staging rows, so a fill always has space and ``fill_ready`` is low only in
core reset and while the core is drained for a mode switch.

A page is complete when its bitmap is full and no read of its slot waits. Its
64 lines then go to the retire port. After the last line has been taken, the
retire issues the turn to local as a lookup operation, which also frees the
slot. Registers that face the retire port use load enables rather than clock
gates, and the valid is held with its address and data until ``ret_ready``.

Staging banks
-------------

A bank is one west macro (line bits 255:0) and one east macro (bits 511:256)
sharing one address. With ``B = SLOTS / 4`` banks, the global line
``g = slot x 64 + line`` is stored in ``bank = g mod B`` at ``row = g div B``.
Each slot count then needs 256 rows per bank, which is the macro's
depth, and consecutive lines of a page fall in consecutive banks.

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

Throughput
----------

Each bank does one operation per cycle, in this order of priority: the fill
write, one retire read on a bank other than the fill's, and one host read on a
bank other than both. The fill has the first claim and is always taken. With
the retire on a second bank, B - 2 banks are left for host reads in each cycle
(one at 12 slots, two at 16 and three at 20).

The retire may send a page's lines in any order. It keeps two finished pages
open, each with a mask of the lines still to send. Each cycle the older page
sends its lowest remaining line on a bank other than the fill's, and if it has
none the younger page does. A page's lines are spread evenly over the banks, so
the retire stalls only when the remaining lines of both open pages all sit on
the fill's bank. That happens near the end of a page when no second page is
finished, and at that point the retire has caught up with the fills, so the
stall costs no throughput. With the transport and the DRAM controller never
stalling, the block takes one fill line and sends one retire line per core
cycle. The workload run of the testbench measures both and must show at least
995 lines per 1,000 core cycles.

Ordering
========

The order of reads, snoops, evictions, fills, retires and slot reuse is the
block's main job. Outcomes where requests meet are listed in
*Isonoe-RPF interfaces*, section Where requests meet. The design rules behind
them are these.

* An eviction or snoop of a filling page is held in ``rpf_order`` until the
  page has retired and is local, and is then released into C0 in order.
* All younger reads, evictions and snoops of a page with a held eviction are
  held behind that eviction. Otherwise a read could pass the eviction, find the
  page local after its retire, and be redirected to a page that the host has
  already given up. Held requests are released in their arrival order.
* A read of a filling page that was accepted before an eviction of that page is
  answered from the slot before the page retires.
* A ring table write is a pipeline operation in order with the requests ahead
  of it. It is refused when the entry's page is filling.

Two Murphi models check the protocol before the RTL. One models the messages,
and a message that a state does not expect is an error. The other models the
lookup pipeline cycle by cycle, with its tables and only the stalls and
bypasses given above. Both run at two slots, two pages in one set, two lines
and two wait entries, and check ownership, data, order and deadlock. The
message model takes each lookup as one step, so races inside the pipeline are
left to the pipeline model. It has two credits and two epochs, and lets a core
reset happen only once the fills of the epoch before are in, which stands for
the transport's epoch rule below. The models are run by ``make model`` outside
CI.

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

The mux brings the select into each source's domain through two flops on that
source's falling edge, each side waiting until the other side's enable has
dropped. The clock path is one gating level and one combining cell, which also
takes ``scan_clk`` in test mode. The old clock therefore stops in its low phase
before the new one starts in its low phase, and no phase at the mux output is
shorter than 0.555 ns. The changeover leaves ``clk_core`` low for two falling
edges of each source plus half a period of the new one, which is about 2.5 to 6
ns from 400G to 200G (estimate). The mux has no reset and settles from any
power-up state while both sources run.

Mode switch
-----------

The get, fill and retire ports cannot hold a transfer through the clock gap, so
a switch is a drained sequence in ``rpf_mode_ctrl``. Its states are those of
``MODE_STATUS``.

#. Running. A ``MODE_CTRL`` write with bit 1 starts the switch and the state
   goes to draining.
#. Draining. No new get is sent. Misses still take slots and queue their gets,
   and the retire port keeps sending. The drain ends when each get sent has its
   fill, stale fills included, and all 32 credits are back. The retire port
   then raises no new valid, and once the line on offer has been taken the core
   holds ``get_valid``, ``fill_ready`` and ``ret_valid`` low. The state is
   drained.
#. Switching. The core moves the live select and waits, through ``rpf_sync``,
   until the mux reports the new source on and the old one off.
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
the power-up mode would be random. The state of a switch in progress is kept
through a core reset alone as well, and the sequence continues after it, so a
core reset does not resume the ports under a transport that has not changed
clock.

Resets
======

Each reset pin is asynchronous at the pin and synchronized by an
``rpf_reset_sync`` in its own domain, placed next to that domain's sinks (the
host's in the north band). ASAP7's scan flops have no asynchronous reset, so
all resets inside the block are synchronous and active high. A crossing FIFO is
cleared when either side is in reset, and a port's ready is low while the logic
behind it, on either side of a crossing, is in reset.

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Reset alone
     - Clears
     - Keeps
   * - ``rst_core_n``
     - Pipelines, slots, bitmaps, wait list, order queue, retire queue, core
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
     - Three synchronizer cycles, then the host side of the crossings must see
       the core reset through its own synchronizer (about three ``clk_host``
       cycles) and clear. About eight core cycles are needed.
   * - ``rst_host_n``
     - 32 ``clk_host`` cycles and 32 ``clk_core`` cycles
     - Three host synchronizer cycles, then the core side of the crossings must
       see the host reset through two core cycles, clear, and raise
       ``host_flush``. The slower clock sets the time, so 53.3 ns in 200G.
   * - ``rst_ring_n``
     - 32 ``clk_ring`` cycles (320 ns)
     - Three synchronizer cycles and the ring node's four-word buffer.
   * - full reset
     - all three overlapping for 320 ns
     - The ring reset reaching the core (30 ns plus two core cycles), the
       select's move to 400G (a gap of up to about 6 ns), and 32 ``clk_fast``
       cycles of core reset after it, about 75 ns in all.

Each minimum is at least four times what its logic needs. All clocks must run
while a reset is asserted, because the resets are synchronous.

Host flush
----------

A host reset alone must not leave host reads in the core, because the host
reuses its tags after the reset and an old read would return data under a new
request's tag. The host side raises ``host_flush``, a level into the core
domain, when it sees the host reset. The core discards all host requests and
snoops that it holds (lookup pipeline, replay, wait list, order queue and
staging read queue), then raises ``host_flush_ack``. ``host_flush`` falls once
the host reset has ended and the acknowledge has been seen, and the core then
drops ``host_flush_ack``. ``host_req_ready`` and ``host_snp_ready`` stay low
until this four-phase handshake has completed, at most 64 ``clk_host`` cycles
after the reset ends. Fetches already under way are not affected.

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
margin. All ports are registered next to their pins, so the budgets are wide.

The macros' clock to output is 218 ps in the typical view, taken as 240 ps with
the 10% derate, and their setup and hold are 50 ps, taken as 55 ps (estimates).
A table read at C1 leaves about 1,111 - 33 - 240 = 838 ps in C2 for the two
way compares, which is why the decision waits for C3.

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

With about 5,500 um2 of standard cells at synthesis (estimate) and 53% starting
utilization the core needs (29,835 + 5,500) / 0.53 = 66,700 um2. A 1.4:1
portrait outline gives a width of sqrt(66,700 / 1.4) = 218 um, and the core is
set at 217 x 304 um (65,968 um2, 53.6%). The flow recomputes it from the
synthesized area.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Band (y, um)
     - Contents
   * - 0 to 174
     - Staging in two columns, west (bits 255:0) and east (bits 511:256), each
       two macros wide and two high, back to back. Two macros high is
       2 x 84 = 168 um, which leaves 6 um for halos. The outer macro's pins face
       the side margin and the inner one's the hub. The hub holds the fill
       write, bank control, bitmaps and read muxes, with the keep-out at its
       foot and the clock mux, the core and ring reset synchronizers and the
       ring node beside it. The west margin holds the retire output registers
       and the east margin the fill input registers.
   * - 180 to 264
     - The four table macros in a row at the north-east (84 um high, which sets
       the band), the lookup pipeline, slot CAM and wait list in the centre,
       and the sequencer and get registers at the east edge.
   * - 268 to 304
     - The eight crossing macros in facing pairs, the host FIFOs, the response
       header FIFO and the host output registers under the north pins.

Across the staging band, 15 um margins and two columns of 2 x 33.25 = 66.5 um
leave a hub of 217 - 30 - 133 = 54 um. The keep-out is 30 x 30 um at the middle
of the south edge (x 93.5 to 123.5, y 0 to 30), under the hub, with 12 um of
hub on each side. It holds no cells and no M1 to M5 shapes. Fill enters beside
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
     - 217 um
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
     - 187 um beside the keep-out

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
   * - ``rpf_clock_mux`` (one gating level, one combining cell)
     - 70
   * - trunk from the mux up the hub, double-width M7
     - 170
   * - clock gate and leaf buffers
     - 90
   * - total
     - 350

Clock cells on both trees are SLVT, a few hundred cells well inside the 35%
SLVT ceiling. The root of ``clk_core`` is the mux beside the keep-out, and the
core-domain sinks of the north band sit at its south edge. The tree builder
builds everything below the trunk with all gated nets in its list, because a
gated branch left out is not balanced. Registers that face a port use load
enables instead of clock gates, so they stay within sign-off's window around
their mean arrival. ``clk_host`` enters at the south and has a trunk of its
own up the hub to the north band, where all its sinks are, and it spends the
mux's 70 ps on that trunk. Skew and insertion are measured from the pins over
all sinks of each tree, macros included, at the clock tree stage. A placed
trunk at the floorplan stage proves the budget before the first full run.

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
straps connect the macros' M4 pins. Straps on M8 and M9 carry the block's
supply pins, where the drop analysis feeds the grid. Signals route on M1 to M7
only.

The macros draw 8 x 6 + 4 x 3 + 8 x 1.5 = 72 mW, of which 48 mW is in the
staging columns, so the mesh is densest there. At 0.63 V that is 114 mA for
the macros alone (estimate). The static drop limit is 3% per rail, 19 mV on
VDD and 19 mV on VSS at SS. The block is hardened flat, so no lower level
shares the limit. The drop of the NIC's grid up to the block's supply pins
comes on top of it and is budgeted at the NIC level.

Test
====

Scan chains are per clock domain, at most 2,000 flops each, and are stitched by
placement. Their number is fixed by the eight scan ports.

.. list-table::
   :header-rows: 1

   * - Domain
     - Chains
     - Ports
     - Flops (estimate at 16 slots)
     - Per chain
   * - core
     - 5
     - 0 to 4
     - about 8,900
     - about 1,780
   * - host
     - 2
     - 5, 6
     - about 2,100
     - about 1,050
   * - ring
     - 1
     - 7
     - about 250
     - about 250

The core estimate takes the core units of the table above and the core side of
the response crossing, whose header FIFO is written on ``clk_core``. At 20
slots the core approaches the 10,000 flops that five chains allow, so the flop
count is checked at the first synthesis before the slot count is fixed.

The clock mux's four flops stay out of the chains. They run on the falling
edges of ``clk_fast`` and ``clk_slow``, which clock no chain, and values
shifted into them could turn both sources on at once when test mode ends. They are listed
with that reason, and the mode-switch simulation covers them.

Clock gates are explicit ``rpf_clock_gate`` instances on wide enabled
registers (wait-list entries, bitmaps, slot tags, FIFO entries and the internal
512-bit data registers), with ``scan_en`` as their test enable.

Verification
============

The self-checking testbench is written from *Isonoe-RPF interfaces* against a
reference model. Its workload run reports ``fill_lines_per_kcycle`` and
``retire_lines_per_kcycle`` (at least 995 each) and ``miss_to_get_cycles``
(at most 7). The project's own scripts add the mode-switch simulation with
pulse widths and line accounting, scan shift through each chain, a four-state
reset simulation, skew and insertion per tree, and checks of SLVT share,
utilization, outline, keep-out, pin edges, macro orientation and routing
layers. *Isonoe-RPF design review* names the run that covers each known hazard.
