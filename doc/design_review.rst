==========================
Isonoe-RPF design review
==========================

The architecture plan was reviewed before design work by working concrete cases
through it and recomputing its budgets. Findings R1 to R10 come from that
review. R11 to R16 come from a second reading of the plan and the
requirements, in which nothing was run. R17 and R18 come from the reset tests
of the frozen RTL, and R19 to R22 are defects found in the frozen RTL after
its first layouts, mended in the RTL and laid out again. Every fix is part of *Isonoe-RPF
specification*. The last column names the Murphi runs of *Isonoe-RPF protocol
models* (the passing runs and the variant that fails without the fix), the
testbench runs (``+test=NAME``), the unit testbenches in ``tests/unit`` and
the flow's checks.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - No.
     - Case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Reads of lines 0 and 2 of a new remote page pop two cycles apart. The
       second compares the slot CAM before the first allocates and still reads
       remote from the table, so it takes a second slot. The page is fetched
       and retired twice, and later matches are two-hot.
     - serious
     - Each request's page is compared with every older miss in C2 to C4 and
       their allocations are forwarded, so a slot match is always one-hot.
     - ``pipeline-set``, ``pipeline-forward-misses``, ``+test=same_page``,
       the one-hot assertion in ``rpf_lookup``
   * - R2
     - A miss on page P and a ring write, second miss or retire on page Q of
       the same set, one to three cycles apart. Each writes back the row it
       read at C1, so one update is lost (P left filling in a freed slot, for
       example). A C4 write and a C1 read also meet on one bank's port.
     - serious
     - Every table write is a pipeline operation. The row written at C4 is
       forwarded into C2 and C3. C4 owns the port, and a C1 read that meets
       it waits a cycle. A ring table access leaves two empty issue cycles.
     - ``pipeline-set``, ``pipeline-row-forward``, ``pipeline-bank-wait``,
       ``+test=set_conflict``
   * - R3
     - Slot 7 (page P) frees while a read of P at C1 matches it, and a miss of
       page X ahead of the read takes slot 7 again. The read returns X's data
       for P, or waits forever on a free slot.
     - serious
     - The turn to local and free is a pipeline operation, a freed slot is
       cleared from younger matches, a slot is not allocated again while a
       read of it waits or is queued, and a miss with no free slot is held
       and replayed from C0.
     - ``messages``, ``pipeline-slots``, ``pipeline-clear-freed``,
       ``pipeline-free-after-reads``, ``pipeline-replay``,
       ``messages-free-after-reads``, ``+test=slot_reuse``
   * - R4
     - Two reads of missing lines of one filling page in consecutive cycles.
       The free-entry pointer of the second was prepared before the first's
       entry was valid, so both take the same wait entry.
     - moderate
     - The pointer is prepared with the entry being taken masked out.
     - ``pipeline-wait-pointer``, ``+test=same_page``, ``+test=slot_reuse``
       (wait list full)
   * - R5
     - The fill port has no ready. Fills are taken during a core reset, a
       stale fill of an old get later writes the rows of a reallocated slot,
       and owed credits come back on top of a full counter.
     - serious
     - ``fill_ready``, low in core reset and while drained. The fill epoch
       advances at the end of each core reset alone and stale fills are
       dropped unwritten. The credit count is kept and keeps counting.
     - ``messages``, ``messages-epoch-drop``, ``messages-credits-kept``,
       ``+test=core_reset`` (minimum length under traffic, with a fill, a
       credit and a request offered in the first cycle after it),
       ``+test=resets_together`` (a core reset at every core cycle across a
       read and a snoop, answered without and with data through the response
       crossing)
   * - R6
     - A core reset alone with 16 pages filling leaves the table saying
       filling while the slots are clear. Reads wait on slots that no get will
       fill, the wait list fills up and the pipeline stops.
     - serious
     - The slot CAM decides. A filling entry that no slot matches is treated
       as remote and the miss rewrites it.
     - ``pipeline-cam-authority``, ``messages-cam-authority``,
       ``+test=core_reset`` (reads of every page that was filling)
   * - R7
     - A switch from 400G to 200G with a fill every cycle. ``clk_core`` stops
       for several nanoseconds, fills in the gap are lost, and the neighbours
       see ``get_valid`` and ``ret_valid`` more than once. A ring reset alone
       also resets the select and switches the mode unannounced.
     - serious
     - A drained switch sequence with status on the ring. The live select is
       held in the core and changes only on the ring command.
     - ``+test=mode_switch``, ``+test=ring_reset`` (minimum length under
       traffic, a command in the first cycle after it), ``+test=resets_together``
       (a ring reset at every ring cycle and a core reset at every core cycle
       of a ring command's core access), ``rpf_clock_mux_tb`` (phase widths at
       the mux output)
   * - R8
     - ``clk_core`` insertion at SS with LVT cells, from the pin to a gated
       north-band sink: pin buffer 21, three-level mux 118, trunk about 200,
       leaf 30 and clock gate 48, about 417 ps against 350.
     - serious
     - Budget of 20, 70, 170 and 90 ps, SLVT clock cells, a mux with one
       gating level, a double-width M7 trunk, north-band core sinks at the
       band's south edge, and a placed trunk at the floorplan stage.
     - the skew and insertion report (``make check-clocks`` at the tree
       stage, ``make check-clocks-final`` on the routed layout, every mode at
       SS, TT and FF): ``clk_core`` 358 ps at SS in route-12-18, 8 ps over
       (listed in ``signoff/pending``; 342 ps in route-12-17, and 348 ps on
       the final route of route-12-19, before the ECO, with the tree stage
       of 9d029ac)
   * - R9
     - About 100 clock gates whose branches are not given to the tree builder
       miss the 80 ps skew, and the gated 512-bit fill register lands about
       45 ps after the ungated ``fill_valid`` register, outside sign-off's
       window.
     - serious
     - The tree builder builds everything below the trunk with every gated net
       listed. Registers that face a port use load enables.
     - the skew and insertion report at the tree stage and on the routed
       layout (``clk_core`` skew 80 ps at SS in route-12-18), and sign-off's
       clocks check (port registers near their mean), which passes in
       route-12-18
   * - R10
     - The host reset synchronizer beside the keep-out sees about 50 ps of
       insertion against about 330 ps in the north band. Balancing it needs
       200 ps of delay cells on one leaf, which change by half between SS and
       FF.
     - moderate
     - Each reset synchronizer is placed with its domain's sinks, the host's in
       the north band.
     - the skew and insertion report over every ``clk_host`` sink, at the
       tree stage and on the routed layout: 50 ps of skew at SS in
       route-12-18
   * - R11
     - After the switch the core resumes at once on the new clock, while the
       transport and the DRAM controller still run on the old one. Gets, fills
       and retire lines then cross between unrelated clocks and are lost or
       taken twice.
     - serious
     - The core stays held with its ports quiet and resumes only on a second
       ``MODE_CTRL`` write, which software sends after moving the neighbours.
       A core reset keeps the switching and held states.
     - ``+test=mode_switch`` (ports quiet while drained and held, a core
       reset while draining)
   * - R12
     - The drain waits for the fills but not for the credits. A credit
       returned while ``clk_core`` is stopped is never counted, so each switch
       can lose credits, and repeated switches leave none and hang the block.
     - serious
     - The drain also waits until all 32 credits are back, so none can be owed
       during the gap.
     - ``+test=mode_switch`` (``CREDITS`` reads 32 in the held state of
       every switch)
   * - R13
     - A host reset alone while reads wait on missing lines. The host reuses
       their tags on other pages, and the old reads, still held in the core,
       are answered under the new tags with the old pages' data.
     - serious
     - A host reset alone discards every host request held in the core, and
       the request ports stay not ready until the core acknowledges the flush.
     - ``+test=host_reset`` (minimum length with reads waiting, and under
       traffic with a request and a snoop offered in the first cycle after
       it), ``+test=resets_together`` (a host reset at every host cycle across
       a read and a snoop, a core reset at every core cycle of the flush
       handshake, a second host reset at every host cycle of it),
       ``rpf_host_if_tb``
   * - R14
     - The live select has no workable reset. If the core reset sets it, a
       core reset alone in 200G switches to 400G under a transport still on
       ``clk_slow``. If nothing resets it, the power-up mode is random.
     - serious
     - The select and the other persistent registers are initialised only by
       a full reset, which the core recognises when all three resets are
       asserted at once.
     - ``+test=core_reset`` (200G kept), ``+test=ring_reset``,
       ``+test=resets_together`` (a full reset at its minimum length from
       200G, the first one from the state that random inputs leave without a
       reset, and each pair of resets together at their minimum lengths),
       ``rpf_host_reset_copies_tb`` (from a random state of every flop)
   * - R15
     - An eviction of filling page P is held, and a later read of P passes it.
       Once P has retired the read finds it local and is redirected to DRAM,
       although the host has already given the page up.
     - serious
     - Every later request and snoop of a page with a held entry is held
       behind it and replayed in arrival order, so the read sees P remote and
       misses again.
     - ``messages``, ``messages-hold-behind``, ``+test=order``
   * - R16
     - The plan places macro clock pins late in the skew window to ease their
       hold. A late capture clock adds to the 55 ps input hold instead, so
       40 ps late needs 103 ps of data delay into each of about 3,800 macro
       inputs instead of 63 ps.
     - moderate
     - Macro clock pins are placed about 20 ps ahead of the mean register
       arrival. Hold cells and channels are sized from that arrival, and setup
       into the macros is checked with the same offset.
     - the skew and insertion report (macro clock pins 289 to
       320 ps against a mean of 313 ps at SS in route-12-18), and
       sign-off hold at FF after routing (+7.7 ps in route-12-18)
   * - R17
     - The host reset reaches ``clk_core`` through two synchronizers, one for
       the full reset detection and one for the host flush. A metastable
       first flop puts them a core cycle apart at either edge.
     - none found
     - None needed. Each decision reads one copy and a level that lasts tens
       of core cycles, so a cycle's shift changes no outcome (*Isonoe-RPF
       specification*, Host reset in the core domain).
     - ``rpf_host_reset_copies_tb`` (16 offsets of the top copy, from one
       cycle ahead to two behind at each edge, and ``+stuck_copy``, which
       must fail)
   * - R18
     - A ring reset of one cycle, below the specified 32, stops a node
       between a forwarded header and its data word. The next node takes the
       following command's header as that data word, so that command is lost
       and its data word is read as a header.
     - minor (outside the specified reset)
     - None in the RTL. *Isonoe-RPF specification* states that a ring reset
       shorter than about six cycles can break the framing.
     - ``rpf_ring_node_tb`` with ``+reset_cycles=1``, a listed miss
   * - R19
     - Pages A and B are filling and each has a held snoop, A's in entry 0
       and B's in entry 1. A turns local and entry 0 is answered and freed.
       A new snoop of B arrives as B turns local, so B's replay of entry 1
       and the new snoop's insert into entry 0 fall in one cycle. Entry 0's
       age-matrix row still says it is older than entry 1, so each entry
       holds the other back, no release event follows, and neither snoop is
       ever answered. Under random traffic stranded entries fill the held
       queue and the host ports stop.
     - serious
     - A freed entry's row of the age matrix is cleared, and a replay's
       mask of older entries keeps only entries that are valid and not
       completing in that cycle.
     - ``+test=held_reuse`` (snoops and evictions held, a new snoop,
       eviction or read swept from 9 ns before to 3 ns after the page's last
       retire line), which leaves two operations unanswered before the fix
   * - R20
     - The host side saw the core reset only through a synchronizer of the
       core's own synchronized reset, two or three ``clk_host`` edges after
       the core had entered reset. Requests and snoops taken at those edges
       were discarded without a response, while the core was already in
       reset.
     - serious
     - ``rpf_core_reset``: the host side synchronizes ``rst_core_n`` itself
       and closes the request and snoop ports, and the core enters reset
       only after that block has come back as an acknowledge (*Isonoe-RPF
       specification*, Resets).
     - ``+test=core_reset_ports`` (40 core resets at random phases in each
       mode with transfers always on offer), which sees transfers taken at
       the fifth to seventh ``clk_host`` edge after the fall before the fix.
       The unit testbench of the host interface checks ready against the
       core reset itself.
   * - R21
     - A fill is on offer and gets are waiting as ``rst_core_n`` falls.
       ``fill_ready``, ``get_valid`` and ``ret_valid`` are port registers
       that the core reset clears, so they fall one ``clk_core`` edge after
       the core has entered reset. At that edge a fill is taken and dropped,
       a get is sent, and a retire line can be taken.
     - moderate
     - ``fill_ready`` and ``ret_valid`` are cleared from the core reset
       flop's next state, and the sequencer sends no get while it is high,
       so all three fall at the edge at which the core enters reset.
     - ``+test=core_reset_transport`` (64 core resets in each mode, the fall
       stepped across the ``clk_host`` cycle), which sees a fill taken and a
       get sent at that later edge in every reset before the fix
   * - R22
     - The ring node is sending a command's header or data word as its ring
       reset takes effect. ``ring_out_valid`` is a register that the reset
       clears one ``clk_ring`` edge later, so a word leaves the node in the
       first cycle of its reset.
     - minor
     - ``ring_out_valid`` is the word register gated with the ring reset.
     - ``+test=ring_reset_port`` (86 ring resets stepped across the passage
       of four kinds of command), which sees a word at the fourth
       ``clk_ring`` edge after the fall in 16 of them before the fix

Landscape outline
=================

A landscape outline of the same area (290.25 x 207.14 um, every edge
assignment kept) was proposed as the third attempt on the ``clk_core``
insertion delay, and read against the requirements and the plan by a
reviewer who had no part in it. The reviewer re-timed the trial database
route-12-9t with its trunk buffers moved by the landscape distances. No
landscape layout was built. The proposal was not adopted, so nothing in the
last column has been run.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - No.
     - Case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The mux must stay west of the keep-out, so the trunk to the core's
       centre shortens by 39 um, not 60 to 70, and the worst distance from
       the mux falls from 409 to 368 um. Moving the trunk buffers of
       route-12-9t by these distances gains 11 ps (west and east halves) to
       21 ps (north and south halves), which leaves 390 ps at about 369 ps.
     - serious
     - Adopt the outline only if a tree-stage trial of it, on top of the
       best balance, reaches 350 ps.
     - a landscape trial (floorplan, placement, ``make check-tree``), then
       ``make check-clocks-final`` on its routed layout; not run
   * - L2
     - ``split_tree`` cuts a 288 x 102 um half into two boxes, so each half
       has 8 taps of 72 x 51 um instead of 16 of 51 x 36 um, with twice the
       load each, and about 50 um more H-tree wire at the second level.
     - moderate
     - West and east halves (today's halves turned), or a third level with
       its stage counted, with a gap on the centre line for the root buffer.
     - the tree stage of the trial; not run
   * - L3
     - ``ret_ready`` to the east column's bank enables has +35.4 ps in
       route-12-8, and the farthest enable moves 83 um further from the pin,
       which costs 29 to 58 ps.
     - moderate
     - A strong input buffer and the east column's enable gates on the
       straight line to it, with a repeated M6 route.
     - placed timing of the trial, then sign-off's slack; not run
   * - L4
     - The scripts and the floorplan check assume a portrait outline: the
       crossing macros land 0.7 um above the staging tops and the get pins on
       the fill pins.
     - moderate
     - Derive the outline from its long side, put the crossing macros one
       row above the staging tops and the get pins above the fill pins.
     - ``make floorplan`` and ``tests/check_floorplan.tcl``; not run
   * - L5
     - Outline, pin order, drop share and insertion of release 1.0 are in the
       integration notes, and the NIC floorplan holds two engines.
     - moderate
     - A new hand-off revision, agreed with the NIC floorplan first.
     - ``make views``, ``make pin-order`` and the IR check of a signed-off
       landscape run; not run
   * - L6
     - The proposal's figures for macro power (60 mW at 12 slots), hub width
       (42 um) and table position (centred) were wrong.
     - minor
     - Corrected here and in the run record.
     - a reading of the specification's floorplan, clock and power sections
