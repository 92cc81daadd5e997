=====================
Isonoe-RPF interfaces
=====================

This document gives what is seen at the ports and registers of ``isonoe_rpf``.
It is the reference for the testbench and the reference model, so every
number that a check needs is stated here once. Slot count is the parameter
``SLOTS`` (12, 16 or 20, default 12).

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk_fast``
     - in
     - 900 MHz (1.111 ns). Source of the core clock in 400G mode.
   * - ``clk_slow``
     - in
     - 600 MHz (1.667 ns), asynchronous to ``clk_fast``. Source of the core
       clock in 200G mode.
   * - ``clk_host``
     - in
     - 1.0 GHz, asynchronous. Host port domain.
   * - ``clk_ring``
     - in
     - 100 MHz, asynchronous. Register ring domain.
   * - ``scan_clk``
     - in
     - 100 MHz scan shift clock, reaches the core through the clock mux when
       ``test_mode`` is 1.
   * - ``rst_core_n``
     - in
     - Core reset, active low, asynchronous assertion at the pin.
   * - ``rst_host_n``
     - in
     - Host domain reset, active low.
   * - ``rst_ring_n``
     - in
     - Ring domain reset, active low.
   * - ``test_mode``
     - in
     - 1 selects ``scan_clk`` as the core clock. 0 in functional modes.
   * - ``scan_en``
     - in
     - Scan shift enable. Also the test enable of every clock gate.
   * - ``scan_in[7:0]``
     - in
     - Scan chain inputs: chains 0 to 4 are core, 5 and 6 host, 7 ring.
   * - ``scan_out[7:0]``
     - out
     - Scan chain outputs, same numbering. Driven low in the RTL, connected
       by scan insertion.

The core clock (``clk_core``) is the output of the block's glitch-free clock
mux. It runs on ``clk_fast`` in 400G mode and on ``clk_slow`` in 200G mode.
After the three resets have been asserted together the block is in 400G mode.

Every valid and ready output is 0 or 1 from the end of its domain's reset.
The other fields of a valid/ready transfer (tags, ``host_rsp_status``,
addresses, ``ret_last`` and data) are defined only while their valid is high.
Their registers have no reset, so after a reset they can read as unknown in a
four-state simulation until the first transfer.

Host request port (north, ``clk_host``)
=======================================

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``host_req_valid``
     - in
     - 1
     - Request valid.
   * - ``host_req_ready``
     - out
     - 1
     - Request accepted when valid and ready are high at a ``clk_host`` edge.
   * - ``host_req_data``
     - in
     - 96
     - Request, format below.

.. list-table:: Request format
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 95:94
     - ``op``
     - 0 line read, 1 page eviction, 2 and 3 are not defined and are answered
       with ``BAD_REQUEST``.
   * - 93:79
     - ``tag``
     - 15-bit request tag, returned with the response.
   * - 78:27
     - ``addr``
     - 52-bit host physical byte address. ``addr[51:12]`` is the page number,
       ``addr[11:6]`` the line. For a read, ``addr[5:0]`` must be zero. For an
       eviction, ``addr[11:0]`` must be zero. Otherwise the answer is
       ``BAD_REQUEST``.
   * - 26:19
     - ``node``
     - Eviction only: the remote node that holds the page from now on.
   * - 18:0
     - ``rpage``
     - Eviction only: the remote page address on that node.

Page number to table: ``bank = page[1:0]``, ``set = page[9:2]``,
``page tag = page[39:10]`` (30 bits).

Snoop port (north, ``clk_host``)
================================

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``host_snp_valid``
     - in
     - 1
     - Snoop valid.
   * - ``host_snp_ready``
     - out
     - 1
     - Snoop accepted when valid and ready are high.
   * - ``host_snp_data``
     - in
     - 67
     - ``[66:52]`` tag, ``[51:0]`` byte address of the snooped page.
       A snoop covers the whole page, so ``addr[11:0]`` must be zero, else
       ``BAD_REQUEST``.

Response port (north, ``clk_host``)
===================================

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``host_rsp_valid``
     - out
     - 1
     - Response valid. Once high it stays high, with tag, status and data
       unchanged, until the host takes the response or a reset discards it.
   * - ``host_rsp_ready``
     - in
     - 1
     - Host takes the response when valid and ready are high.
   * - ``host_rsp_tag``
     - out
     - 15
     - Tag of the request or snoop answered.
   * - ``host_rsp_status``
     - out
     - 3
     - Outcome, table below.
   * - ``host_rsp_data``
     - out
     - 512
     - Line data for ``DATA``, with byte ``i`` of the line in ``data[8i+7:8i]``.
       Its value is not defined for other codes.

.. list-table:: Response status
   :header-rows: 1

   * - Code
     - Name
     - Answers
   * - 0
     - ``DATA``
     - a read of a filling or missing page: the line's data
   * - 1
     - ``REDIRECT``
     - a read of a local page: read it from the NIC's DRAM at the same host address
   * - 2
     - ``UNMAPPED``
     - a read or eviction whose page is in neither way of its set
   * - 3
     - ``BAD_REQUEST``
     - an undefined op or a misaligned address (request or snoop)
   * - 4
     - ``EVICT_DONE``
     - an eviction, after the table entry has been turned remote
   * - 5
     - ``SNOOP_REMOTE``
     - a snoop of a page that is remote, or unmapped
   * - 6
     - ``SNOOP_LOCAL``
     - a snoop of a page that is local
   * - 7
     - ``SNOOP_FILLING``
     - not used at the port: a snoop of a filling page waits and is answered
       ``SNOOP_LOCAL`` once the page is local. The code is reserved in the
       reference model to flag a snoop answered too early.

Every accepted request and every accepted snoop gets exactly one response,
unless a reset discards it (see Resets). Responses may leave in any order,
and the host matches them by tag. No bound is set on when a response leaves,
after its request or after ``host_rsp_ready`` has made room in the response
crossing, so the host must not depend on that latency. The host should not reuse a tag while it is
outstanding. If it does, the two responses are told apart only by order of
arrival, which is then free.

RDMA get port (east, upper, ``clk_core``)
=========================================

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``get_valid``
     - out
     - 1
     - A get is sent in each core cycle in which ``get_valid`` is high. There
       is no ready: each get uses one credit.
   * - ``get_data``
     - out
     - 128
     - Get, format below.
   * - ``get_credit``
     - in
     - 1
     - One credit returned in each core cycle in which it is high.

The block holds 32 credits after a full reset. It sends a get only while it
holds a credit. The transport returns a credit when it has taken the get out
of its queue, which may be at any delay, and never returns more credits than
gets sent.

.. list-table:: Get format
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 127:113
     - ``tag``
     - ``[127:124]`` epoch, ``[123:119]`` slot, ``[118:113]`` line. Returned
       unchanged on the fill.
   * - 112
     - ``critical``
     - 1 for the first get of a page (the line that the miss asked for).
   * - 111:104
     - ``node``
     - Remote node from the table entry.
   * - 103:85
     - ``rpage``
     - Remote page address from the table entry.
   * - 84:45
     - ``hpage``
     - Host page number (40 bits), for the transport's error reports.
   * - 44:13
     - ``rkey``
     - Remote memory key, taken from ``RKEY_HI`` and ``RKEY_LO`` as they stand
       in the core cycle before the get is sent.
   * - 12:0
     - ``seq``
     - Get sequence number, one more than the previous get's, modulo 8192.
       Reset to 0 only by a full reset.

A page's gets are sent critical line first, then lines ``line+1``, ``line+2``
and so on modulo 64, 64 gets in all. Gets of different pages may interleave.

RDMA fill port (east, lower, ``clk_core``)
==========================================

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``fill_valid``
     - in
     - 1
     - Fill valid.
   * - ``fill_ready``
     - out
     - 1
     - Fill accepted when valid and ready are high. High except in core
       reset and while the core is drained for a mode switch (see Resets).
       After a core reset alone it rises within eight ``clk_core`` cycles of
       ``rst_core_n`` rising.
   * - ``fill_tag``
     - in
     - 15
     - Tag of the get that this fill answers.
   * - ``fill_data``
     - in
     - 512
     - Line data.

Fills may come in any order. A fill whose epoch differs from the block's
current epoch is accepted and dropped: it writes nothing and wakes nothing.
The epoch is 0 after a full reset and is incremented when a core reset alone
ends. The transport must deliver every fill before the fifteenth core reset
that follows its get.

Retire port (west, ``clk_core``)
================================

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``ret_valid``
     - out
     - 1
     - Retire line valid.
   * - ``ret_ready``
     - in
     - 1
     - The DRAM controller takes the line when valid and ready are high.
   * - ``ret_addr``
     - out
     - 46
     - Host line address: ``[45:6]`` page number, ``[5:0]`` line.
   * - ``ret_last``
     - out
     - 1
     - High on the last line of a page that this port sends.
   * - ``ret_data``
     - out
     - 512
     - Line data.

Each completed page is sent as 64 lines in any order, the last of them with
``ret_last``. Lines of two pages may interleave. Once a valid is raised it
stays high, with its address and data held, until the transfer.

A core reset that takes effect before a page's turn to local (see Fills and
retire) leaves the page remote in the table. The page is fetched again by a
later read and then sent whole. A reset in the middle of its transfer leaves
the lines already sent without a ``ret_last``, and a reset between its
``ret_last`` and its turn to local has it sent whole a second time. The DRAM
controller must therefore treat a page as written only at its ``ret_last``.

Register ring (south, ``clk_ring``)
===================================

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``ring_in_valid``
     - in
     - 1
     - A ring word arrives.
   * - ``ring_in_data``
     - in
     - 16
     - The word.
   * - ``ring_out_valid``
     - out
     - 1
     - A ring word leaves, one ``clk_ring`` cycle or more after it arrived.
   * - ``ring_out_data``
     - out
     - 16
     - The word.

A command is two words in consecutive valid cycles, a header and a data word.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 15
     - ``done``
     - 0 on a command, and set by the node that carried it out.
   * - 14
     - ``write``
     - 1 write, 0 read.
   * - 13:10
     - ``hops``
     - Nodes to pass before the target. A node receiving a command with
       ``done`` 0 and ``hops`` 0 carries it out. With ``hops`` above 0 it
       forwards it with ``hops`` one less.
   * - 9:0
     - ``addr``
     - Register address.

The target forwards the header with ``done`` set and, for a read, the data
word replaced by the register's value. A word with ``done`` set, and any data
word of a forwarded command, passes unchanged. A command reaches the next
node only once the target has finished it (a core register access takes some
tens of ring cycles). The node sends nothing new in the meantime and holds
any arriving words in a four-word buffer. Software must keep at most one
command in flight on a ring.

Every node of a ring and the ring controller must take the same
``rst_ring_n``. A node whose ring reset takes effect while it sends a command
can leave the header without its data word, and the next node, which is in
reset as well, drops it.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - 0x000
     - ``ID``
     - R
     - 0x15A7.
   * - 0x001
     - ``SCRATCH``
     - RW
     - Ring-domain scratch register, reset to 0 by ``rst_ring_n``.
   * - 0x010
     - ``MODE_CTRL``
     - W
     - Bit 0 target mode (0 400G, 1 200G). Writing with bit 1 set starts a
       mode switch to the target mode. Writing with bit 1 clear and bit 2 set
       resumes after a switch. A write with both clear does nothing and
       leaves bit 4 of ``MODE_STATUS``. Other bits are ignored.
   * - 0x011
     - ``MODE_STATUS``
     - R
     - Bit 0 present mode. Bits 3:1 state: 0 running, 1 draining, 2 drained,
       3 switching, 4 held (new clock running, waiting for resume). Bit 4 set
       when a ``MODE_CTRL`` write was refused (switch requested while not
       running, or resume while not held), and cleared by the next accepted
       write or a core reset. Bits 15:8 count completed switches (counted
       on reaching held), modulo 256. A core reset in the draining or
       drained state returns the state to running with the mode unchanged. A
       core reset in the switching or held state keeps it, so the ports stay
       quiet until software resumes.
   * - 0x012
     - ``RKEY_LO``
     - RW
     - ``rkey[15:0]`` of every get.
   * - 0x013
     - ``RKEY_HI``
     - RW
     - ``rkey[31:16]``.
   * - 0x014
     - ``CREDITS``
     - R
     - Credits held (0 to 32).
   * - 0x015
     - ``SLOTS_BUSY``
     - R
     - Bits 4:0 slots in use, bits 10:5 wait-list entries in use.
   * - 0x016
     - ``EPOCH``
     - R
     - Bits 3:0 fill epoch.
   * - 0x020
     - ``TBL_INDEX``
     - RW
     - Entry index: bit 0 way, bits 8:1 set, bits 10:9 bank.
   * - 0x021 to 0x024
     - ``TBL_DATA0`` to ``TBL_DATA3``
     - RW
     - Entry bits 15:0, 31:16, 47:32, 63:48.
   * - 0x025
     - ``TBL_CMD``
     - RW
     - Bits 1:0 of a write give the command, 1 to read the entry at
       ``TBL_INDEX`` into ``TBL_DATA*`` and 2 to write ``TBL_DATA*`` to it.
       Other values do nothing, and bits 15:2 are ignored. Reads back bit 15
       busy and bit 14 refused (the last write command found the entry's page
       filling and wrote nothing). A read command leaves bit 14 as it was.
   * - 0x030
     - ``CNT_MISS``
     - R
     - Misses that took a slot, modulo 65536.
   * - 0x031
     - ``CNT_FILL``
     - R
     - Fills written.
   * - 0x032
     - ``CNT_RETIRE``
     - R
     - Pages retired.
   * - 0x033
     - ``CNT_DROP``
     - R
     - Fills dropped for a stale epoch.

Other addresses read 0 and ignore writes. Bits that a row does not list read
0 and ignore writes, and ``MODE_CTRL`` reads 0. Core registers (0x010 and
above) keep their values through a ring reset. The counters, ``RKEY_*`` and
``TBL_*`` are cleared by a core reset. ``MODE_STATUS`` bits 0 and 15:8,
``CREDITS`` and ``EPOCH`` are cleared only by a full reset.

Table entry (64 bits):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:34
     - page tag (``page[39:10]``)
   * - 33:32
     - state: 0 invalid, 1 remote, 2 filling, 3 local
   * - 31:27
     - slot (meaningful when filling)
   * - 26:19
     - remote node
   * - 18:0
     - remote page

The table's SRAMs are not cleared by any reset. Software writes every entry
through ``TBL_*`` before use, and must not map one page in both ways of a set
(way 0 would then win every lookup). A page is filling only while a slot holds
it: an entry whose state field says filling but that no slot holds (after a
core reset) is treated as remote by reads, evictions, snoops and ring writes.

Operation
=========

Reads
-----

A read of page P, line L, is answered as follows, by P's state when the read
is looked up (in request order after every older request of the same page):

.. list-table::
   :header-rows: 1

   * - Page state
     - Outcome
   * - neither way of the set holds P's tag with a valid state
     - ``UNMAPPED``
   * - local
     - ``REDIRECT``
   * - filling in a slot (a slot holds P)
     - ``DATA`` once line L has landed, at once if it has
   * - remote, or "filling" with no slot holding P
     - a miss: P takes a free slot, the entry turns filling, the gets are
       sent with L first, and the read gets ``DATA`` when L lands

Two reads of one page never take two slots, however close together they
arrive. A miss with no free slot waits (it is retried) until a slot frees.
Up to 32 reads wait for lines at once. A request is taken from the request
FIFO only when the resources that it may need (a wait entry among them) are
free, so a read can wait in the FIFO while fewer than 32 reads wait for
lines. Requests of a page that has a held operation (an eviction or snoop
waiting for a fill, or a miss waiting for a free slot) wait behind it in
arrival order. The first miss on an idle
block sends its get at the port at most 7 core cycles after the request
leaves the request FIFO.

Fills and retire
----------------

A page is complete when all 64 lines have landed and no read of it waits.
It is then sent on the retire port. The entry turns local and the slot is
freed within 16 core cycles after the last line has been taken. A page's data
at the retire port is the data of its fills. With the transport and the DRAM
controller never stalling, the block takes one fill and sends one retire line
per core cycle.

Evictions
---------

An eviction of page P sets P's entry to remote with the request's ``node``
and ``rpage`` (slot field 0), then answers ``EVICT_DONE``. If P is filling, the eviction
waits until P has retired and is local, then applies. Every later request
(read or eviction) and snoop of P waits behind it, so a read that follows an
eviction of P on the request channel always sees P remote and fetches it
again. An eviction of an unmapped page answers ``UNMAPPED``.

Snoops
------

A snoop of page P answers ``SNOOP_LOCAL`` if P is local and
``SNOOP_REMOTE`` if P is remote or unmapped. If P is filling, the snoop waits
until P is local and answers ``SNOOP_LOCAL``. This includes a page that
turned filling through a read miss made before the snoop. Snoops and requests are ordered
only through this rule: a snoop and a request of different pages, or of a page
that is not filling, may be answered in either order.

Ring table writes
-----------------

A ``TBL_CMD`` write replaces the whole entry at ``TBL_INDEX``, in order with the
requests already in the lookup pipeline. If the entry's present page is
filling, nothing is written and ``TBL_CMD`` bit 14 is set. A ``TBL_CMD`` read
returns the stored entry (the newest write included), so an entry left filling
by a core reset reads as state 2 with its old slot.
While a table command is busy, a ring access to any ``TBL_*`` register is
held and completes after the command, so the ring command simply takes
longer. With one command in flight on the ring this cannot be seen. A table
command ends within about a dozen core cycles of its ``TBL_CMD`` write
(waiting at most for the queued turns to local and one bank conflict), while
the next command reaches the core no sooner than nine ring cycles after that
write has been carried out: two to bring the done state to the ring side, two
to send the answer, four of arrival delay and one to raise the request. That
is 54 core cycles in 200G and 81 in 400G.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - reads of one new page, any spacing
     - one slot, and every read gets its line
   * - read of line L and the fill of L in the same cycle
     - the read gets ``DATA`` (the fill is seen)
   * - two reads of missing lines in consecutive cycles
     - each takes its own wait entry
   * - a miss and a ring write, retire or second miss in one set, back to back
     - every update lands
   * - a read of a page whose retire frees its slot
     - answered ``REDIRECT`` if looked up after the retire's table update,
       else ``DATA``, and never data of another page
   * - eviction then read of a filling page
     - the read waits, sees remote, and misses again
   * - read then eviction of a filling page
     - the read is answered (``DATA``) before the page retires, and then the
       eviction applies
   * - snoop of a filling page
     - answered ``SNOOP_LOCAL`` after the retire
   * - ring write to an entry whose page fills
     - refused, ``TBL_CMD`` bit 14
   * - two requests of different pages
     - order of responses is free

Mode switch
===========

A switch is a drained sequence under software control:

1. Software writes ``MODE_CTRL`` with the target and bit 1. The state goes to
   draining. No new get is sent, but misses still take slots and queue their
   gets.
2. When every get sent has its fill, all 32 credits are back and no retire
   transfer is pending, the core holds ``get_valid``, ``fill_ready`` and
   ``ret_valid`` low and the state is drained. The core then moves the live
   select (state switching).
3. When the core clock runs from the new source, the state is held. The
   core ports stay quiet and ``fill_valid`` and ``get_credit`` are ignored.
4. Software switches the transport and the DRAM controller to the new clock
   and writes ``MODE_CTRL`` bit 2. The state returns to running and the core
   ports resume.

Host requests, snoops and responses keep flowing throughout, except that
reads waiting on a missing line wait until the fills resume. At the clock
mux output no high or low phase is shorter than 0.555 ns (half a ``clk_fast``
period). A switch loses and duplicates no line. A ring reset alone, a host
reset alone and a core reset alone never change the mode.

Resets
======

Each reset pin is asynchronous at the pin and synchronized in its own
domain. A reset must be held low for at least 32 cycles of its own domain's
clock, and ``rst_host_n`` also for 32 ``clk_core`` cycles. All three held low
together for at least 32 ``clk_ring`` cycles, the longest of these minimums, is
a full reset.

A reset takes effect three edges of its domain's clock after the pin falls
(four if its synchronizer's first flop goes metastable). The core reset is
entered in step with the host side, so that no request or snoop is accepted
while the core is in reset. ``rst_core_n`` is also synchronized on
``clk_host``, and ``host_req_ready`` and ``host_snp_ready`` fall at the third
``clk_host`` edge after ``rst_core_n`` falls (the fourth if metastable), so
the last transfer can be taken at that edge. The core enters reset at the
third ``clk_core`` edge after that, at most 6.4 ns after the fall in 400G and
8.0 ns in 200G, one cycle more for each metastable synchronizer.
``get_valid``, ``fill_ready`` and ``ret_valid`` fall at that same edge, so the
last get can be sent, and the last fill and retire line taken, at that edge.
They stay low until the core reset has ended. A get that the reset keeps back
spends no credit and no sequence number. A transfer accepted after the fall is
answered or discarded with everything else that the reset clears, and ready
stays low until the reset has ended and the port's logic is ready again. The
logic needs 8 cycles of reset to clear the crossings, so the 32-cycle minimum
leaves a factor of four.

The core reset ends at the later of the fourth ``clk_core`` edge after
``rst_core_n`` rises and the third ``clk_core`` edge after the third
``clk_host`` edge after the rise, at most 6.4 ns after the rise in 400G and
8.0 ns in 200G. After a core reset alone, ``fill_ready`` is high again one
``clk_core`` cycle later, at most 7.5 ns after the rise in 400G and 9.7 ns in
200G, and ``host_req_ready`` and ``host_snp_ready`` at most 9.4 ns after the
rise in 400G and 11.0 ns in 200G. The times are the latest at any phase of the
rated clocks, rounded up to 0.1 ns. Each synchronizer that goes metastable
adds one cycle of its clock to them. ``clk_host`` must run while ``rst_core_n`` is low, since the
core enters its reset only after the host side has seen it.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``rst_core_n``
     - The core's pipelines, slots, bitmaps, wait list, order queue, retire
       queue and core registers clear, and every request and snoop accepted
       before it is discarded without a response. The request, snoop and
       response crossings are cleared. ``host_req_ready`` and
       ``host_snp_ready`` are low from the third ``clk_host`` edge after the
       fall, and ``get_valid``, ``fill_ready`` and ``ret_valid`` from the edge
       at which the core enters reset, until the reset ends. Credits, epoch, get
       sequence number and mode are kept. The epoch is incremented as it
       ends, so fills of gets sent before it are dropped. Table entries left
       filling are treated as remote.
   * - ``rst_host_n``
     - The host domain and the three crossings clear. Every request and snoop
       held in the core (lookup pipeline, retry, wait list, order queue,
       staging read queue) is discarded without a response. Pages already
       fetching complete and retire. ``host_req_ready`` and ``host_snp_ready``
       stay low until the core has finished discarding, which is at most 64
       ``clk_host`` cycles after the reset ends.
   * - ``rst_ring_n``
     - The ring node clears and a command in flight is lost.
       The reset takes effect at the third ``clk_ring`` edge after the fall
       and ends at the third after the rise. ``ring_out_valid`` is low from
       the edge at which it takes effect until it ends, so the last word can
       leave at that edge. Core registers and the mode are kept.
   * - full reset
     - Everything above, and mode 400G, 32 credits, epoch 0, sequence 0.

The first transfer may be offered in the first cycle after a reset ends. It is
accepted once ready is high.
