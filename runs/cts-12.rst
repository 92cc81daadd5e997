===========================
Clock trees, 12 slots
===========================

These runs took ``clk_core`` from one register tap to H-trees, on the
12-slot placed database. Each line is ``make cts-tree check-tree`` (the tree
stage alone, about four minutes) read at SS in 400g with placement
parasitics, so every figure is an estimate before routing. Lines marked
legalized were measured after the tree stage's own legalization; the first
ones were not legalized, which flattered them by 15 to 45 ps.

.. list-table:: ``clk_core`` at SS, 400g (ps)
   :header-rows: 1

   * - Run
     - Tree
     - Insertion
     - Skew
     - Kept
   * - cts-12-1
     - trunk to one register tap and one gate tap at the centroid
     - 507
     - 175
     - no
   * - cts-12-2
     - trunk to the core centre, binary H-tree of four levels, 16 taps
     - 435
     - 83
     - no
   * - cts-12-3
     - trunk feeds each half's centre, binary H-tree of three levels a half
     - 425
     - 81
     - no
   * - cts-12-4
     - as 3, with the 512-bit response and retire registers gated per 64-bit
       lane in the RTL (de9734a)
     - 416
     - 74
     - yes
   * - cts-12-5
     - as 4, gate taps fed from the trunk nets
     - 440
     - 109
     - no
   * - cts-12-6
     - mux combined in one OR3, H-trees split in fours (74e57c3)
     - 409 (424 after repair)
     - 81 (97 after repair)
     - yes
   * - cts-12-7
     - as 6, legalized
     - 455
     - 118
     - measure
   * - cts-12-8
     - as 7, tree builder buffering every 40 um
     - 507
     - 198
     - no
   * - cts-12-9
     - as 7, gates on H-trees of their own; ``clk_host`` on an H-tree
       (40e1f5d)
     - 427
     - 106
     - yes
   * - cts-12-10
     - as 9, own buffers never downsized
     - 463
     - 148
     - no

``tests/clock_tree_report.tcl`` after cts-12-9 (legalized, before repair)::

    FAIL 400g  clk_fast  slow  sinks 9248  insertion 427 ps  skew 106 ps  mean 384 ps  macros 321 to 362
    PASS 400g  clk_host  slow  sinks 1836  insertion 339 ps  skew  69 ps  mean 322 ps  macros 270 to 297
    PASS 400g  clk_ring  slow  sinks  212  insertion 135 ps  skew  17 ps  mean 126 ps  macros none

The first tap design lost most of its time in the star from the branch
buffer to taps at band centroids (up to 108 ps for one stage) and in the
tree builder's root buffers, which drove 16 branches and 86 fF. The H-trees
give stages of 25 to 55 ps. What is left is distance: the mux sits at the
south edge and the farthest core registers are about 390 um of wire away,
and the north half's path (trunk 100 ps, two H-tree levels 90 ps, three
tree-builder levels 75 ps, pin and mux 55 ps) ends near 400 ps. Before
balancing, the north registers arrive at 370 to 420 ps and the south ones at
280 to 400 ps. Balancing only adds delay, so skew is set by the late north
leaves and the macro clocks, which are hung 30 to 60 ps early on purpose.

The clock-pin slew was not measured, since the SDC sets no clock slew limit.

Clock-pin slew and hold delay cells
===================================

Sign-off of route-12-2 failed its clocks check on slew at TT: 78.5 ps
against 60 at 30 of 11,256 pins, all leaves of clock-gated registers. The
leaves were read on the routed layout with the TT parasitics. The leaf of
``order.entry[4]`` has 13 registers within 11 x 17 um, but its buffer
(``clkbuf_3_7__f_order.entry_clock[4]``) sat about 60 um away, so the slew
was set by that wire. At cts-12-9, 128 leaf buffers were more than 10 um from
the centre of their registers.

Two runs of ``flow/cts_tree.tcl`` on the placed database of cts-12-9 followed,
and then one run of ``flow/cts.tcl``. Slew is the worst at any register clock
pin at TT, with placement parasitics and M5 clock wires; insertion and skew
are from ``make check-tree`` at SS.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Register pins over 60 ps at TT
     - Worst slew (ps)
     - Insertion (ps)
     - Skew (ps)
   * - cts-12-9
     - none
     - 45
     - 73.7
     - 427
     - 106
   * - cts-12-11
     - wide leaves (sinks over 40 um of half perimeter) split in two at the
       same depth
     - 23
     - 72.4
     - 424
     - 101
   * - cts-12-12
     - as 11, and each leaf buffer more than 10 um from its registers'
       centre moved there first
     - 0
     - 24.3
     - 424
     - 101

cts-12-12 is the tree of commit 3675b33. Five clock-gate pins of the gates'
own H-tree stay over 60 ps (worst 67.6 ps), because the tap buffer
``core_gates_1_10_buffer`` has 98 ps at its input from the H-tree level
above. These are not register pins.

The repair stage was also tried on cts-12-11 with the kit's hold buffers
(``HB1xp67`` to ``HB4xp67``) freed from the ``*xp*`` don't-use pattern. Hold
repair then needed 4,356 buffers instead of 9,222, but the repair stage's
own report (both corners in one session) gave setup of -47.8 ps (TNS
-5.72 ns) against -4.4 ps (TNS -8.5 ps) for cts-12-9. The cause was not
traced, and the change was not kept.

The clk_core path, read on the routed layout
============================================

Run route-12-4's latest ``clk_core`` sink at SS, extracted, is a register
behind a clock gate of the north half (``sequencer.remote_store[5]``). Its
clock path, from ``report_checks -format full_clock_expanded``::

    clk_fast (in)                            2.5    2.5
    clk_fast_pin_buffer/Y   BUFx6f          15.2   17.7
    clock_mux/clk_fast_gate/Y AND2x2        17.1   34.8
    clock_mux/clk_core_combine/Y OR3x2      19.4   54.3
    core_trunk_0_buffer/Y   BUFx16f         20.6   74.8
    core_trunk_1_buffer/Y   BUFx16f         69.1  143.9
    core_gates_1_buffer/Y   BUFx24          46.4  190.4
    core_gates_1_10_buffer/Y BUFx16f        59.6  250.0
    core_gates_1_10_11_buffer/Y BUFx16f     62.4  312.4
    sequencer.remote_store[5].gate.gate/GCLK ICGx2  41.6  354.0
    clkbuf_0_sequencer.remote_clock[5]/Y    19.1  373.1
    clkbuf_1_0__f_sequencer.remote_clock[5]/Y 21.2  394.2
    sequencer.remote_store[5].rpage[0]/CLK   3.7  397.9

The sinks spread as follows (ps, SS, extracted):

.. list-table::
   :header-rows: 1

   * - Sinks
     - Count
     - Min
     - 1%
     - Median
     - 99%
     - Max
   * - registers
     - 9,220
     - 313
     - 319
     - 361
     - 394
     - 398
   * - macro clock pins
     - 28
     - 281
     - 281
     - 319
     - 344
     - 344

Of the 1,001 sinks over 380 ps, 922 are behind clock gates (the scoreboard
bitmaps, the order entries, the sequencer's remote store and the response
data lanes). The skew of 117 ps is the latest gated register against the
earliest macro, which was hung 80 ps ahead of the register mean against a
planned 30.

The trunk and the first H-tree levels were routed mostly on M5 (the trunk
net ``core_trunk_0``: 139 um on M5 and 18 um on M4), at the minimum width.
At M5's 19.3 ohm/um and 0.17 fF/um, 100 um of trunk driven by a BUFx16f
into a 4 fF load takes about 21 ps (0.38 RC of the wire, 0.69 R times the
load, and the driver's share), and the 158 um of ``core_trunk_0`` about
38 ps of its 69 ps stage.

Attempt a: wire
---------------

The plan was double width and spacing on M4 to M7 for the trunk and H-tree
nets, which would halve the resistance and take the trunk's 100 um from
about 21 ps to about 12 ps. The kit's rules forbid it: its DRC deck flags any
M4 to M7 wire whose width is an even multiple of the minimum (rules M4.W.3 to
M7.W.3), its LEF allows only 1, 5 and 9 times the minimum width on M4 and
M5, and a via must be exactly as wide as the wire it lands on
(V3.M4.AUX.2). A first trial with a double-width rule was stopped as its routing began,
for that reason.

What stays is double spacing, with the minimum width, on the 97 trunk and
H-tree nets (``clock_spaced`` in ``flow/cts_tree.tcl``). It removes much of
the coupling capacitance: if half of M5's 0.17 fF/um is coupling to the
neighbours, and double spacing halves that, the wire loses about a quarter
of its capacitance, so about 9 ps of the trunk's 38 ps of wire delay and 5
to 8 ps of each of the three gate H-tree stages, or some 25 ps on the
latest path. The tree stage cannot show it, since it estimates every clock
net at M5's RC, so it is judged after routing. In the same run the macros
aim 15 ps ahead of the register mean instead of 30.

Trial route-12-5t (the placed database of route-12-4, the tree of this
section, routed and extracted, before the ECO) read with
``tests/clock_tree_report.tcl`` on its route SPEF, 400g:

.. list-table:: ``clk_core`` from the pin (ps)
   :header-rows: 1

   * - Run
     - Corner
     - Insertion
     - Skew
     - Register mean
     - Macros
   * - route-12-4 (final, after the ECO)
     - SS
     - 398
     - 117
     - 361
     - 281 to 344
   * - route-12-5t (route stage)
     - SS
     - 387
     - 111
     - 346
     - 276 to 324
   * - route-12-4 (final, after the ECO)
     - FF
     - 296
     - 91
     - 260
     - 204 to 257
   * - route-12-5t (route stage)
     - FF
     - 289
     - 87
     - 248
     - 202 to 249

Double spacing took 11 ps off the latest path at SS, under half of the 25 ps
estimated, and 15 ps off the register mean. The macros still came out 22 to
70 ps ahead of the mean against the 15 ps aimed for at the tree stage, so
the skew is still set by the earliest macro and the latest gated register.
The route stage's own slack improved as well (setup -25.3 against -38.9 ps
at SS, hold -16.1 against -27.1 ps at FF, before the ECO). The change is
kept. ``clk_core`` stays over both limits.

Attempt b: levels
-----------------

Attempt b (run cts-12-15, trials b1 to b3) was judged at the tree stage only (``make check-tree``, SS, 400g,
clock nets at M5's RC), on the placed database of the release build of
commit b35004c, with the tree scripts changed in a scratch checkout. Counted
from the mux on that database, the latest sinks pass eight buffered levels:
two trunk buffers, three gate H-tree levels, the clock gate and two levels of
the tree builder (north gated registers, 356 to 424 ps), and the north
ungated registers pass three register H-tree levels and three tree-builder
levels (386 to 414 ps).

The arithmetic before the first run, from the baseline's own stage delays:
feeding the north clock gates from the second gate H-tree level takes about
30 ps off the latest gated sink (424 to 394 ps), and taking the tree
builder's first buffer out below a register tap about 14 ps, or 8 to 10 ps
below a clock gate. The mux cells could gain at most 1.2 ps by upsizing
(AND2x4), so they were left. The expected result was an insertion of about
400 ps, which misses 350 by itself, and a skew of 60 to 70 ps once the early
south sinks are raised to the late tenth of the leaves.

.. list-table:: Attempt b at the tree stage, SS, 400g (ps)
   :header-rows: 1

   * - Run
     - Insertion
     - Skew
     - Macros
     - Clock buffers
     - Worst clock gate input slew
   * - baseline
     - 424
     - 97
     - 327 to 369
     - 1,688
     - 75
   * - b1: north gates on the second level, first tree-builder buffer out below 7 register taps
     - 409
     - 102
     - 328 to 361
     - 2,016
     - 37
   * - b2: b1, gate taps kept out of the leaf split, balance from the trunk, macros 30 ps ahead
     - 408
     - 55
     - 353 to 370
     - 2,162
     - 148 (32 gates over 60)
   * - b3: b2, first buffer out below all 100 clock gates (ICGx4)
     - 412
     - 56
     - 356 to 380
     - 2,204
     - 127 (17 gates over 60)

In b1 the register tap that lost its first buffer drives four branch
buffers itself, and its stage grew from 37 to 50 ps, so it gained only 5 ps.
Its skew rose because the gate taps, now driving clock gates alone, were
split as leaves outside the balance roots, and 643 south gated registers
stayed at 308 to 364 ps. b2 balanced every leaf from the trunk and brought
the skew to 55 ps, but one north gate tap (``core_gates_1_10``, BUFx24) then
drove 32 clock gates (97 fF) directly, which made the latest path and a
148 ps slew at the gates. b3 raised the balance target and was worse.

Attempt b misses the insertion limit at the tree stage by 58 ps, so it was
neither routed nor kept. What is left is distance, not levels: the second
trunk buffer's stage takes 80 ps and the first two north H-tree stages 57
and 68 ps. At the tree stage, b2 shows that the skew limit can be reached by
balancing from the trunk, once the gate taps are split again so that the gates' slew holds;
that run was not made. Attempt c (a landscape outline) is a change of the
floorplan that needs its own review against the requirements first, and it
was not run either.

Attempt a, second part: clock layers
------------------------------------

Attempt a planned the trunk and the upper H-tree levels on M6 and M7, and
only its spacing half was carried out: the router's layer range covered
every clock net from M4 up, and it put the trunk on M5 (``core_trunk_0``:
139 um of M5 and 18 um of M4). M6 and M7 have 11.9 and 12.5 ohm/um against
19.3 on M5 (``setRC.tcl`` of the platform), and M7 0.147 fF/um against 0.172.
The router's clock range is one setting for every clock net, so the leaves
move up too. In a global route of route-12-8's tree database with every
clock net on M6 and M7 nothing overflowed (usage 21.6% against 21.2%), and
the global-route estimate of the latest ``clk_core`` sink fell from 456 to
407 ps at SS.

Trial route-12-9t routed that tree database (commit 1667c3a's tree, nothing
else changed) with the clock range M6 to M7, and was read with
``tests/clock_tree_report.tcl`` on its route SPEF, 400g, SS:

.. list-table:: ``clk_core`` at the route stage, SS, 400g (ps)
   :header-rows: 1

   * - Run
     - Clock layers
     - Insertion
     - Skew
     - Register mean
     - Macros
     - Router markers
     - Setup, hold (route stage)
   * - route-12-8 (release 1.0)
     - M4 to M7
     - 409
     - 143
     - 335
     - 266 to 314
     - 0
     - -17.6, -2.8
   * - route-12-9t
     - M6, M7
     - 390
     - 136
     - 322
     - 254 to 293
     - 0
     - -23.1, -2.4

The trunk now runs on M7 (``core_trunk_0``: 139 um of M7 and 18 um of M6).
On the latest sink's path (early delays of the capture clock) the second
trunk stage fell from 54.0 to 46.6 ps and the gate H-tree stages by 2 to 4
ps each, 15 ps in all up to the register. The gain is less than the
estimate's, because the stages are mostly driver and load: the gate tap
``core_gates_1_10`` still drives 38 fF in 72 ps. The change is kept, and
the tree stage now estimates clock wires with the same two layers.

Balance from the trunk
----------------------

Run cts-12-16 (trials t1 to t9) was judged at the tree stage only, on the
placed database of route-12-8 (release 1.0), with ``make check-tree`` (SS,
400g, clock nets at M5's RC). The release's own tree stage gives 463 ps and
167 ps there, well off the 424 ps and 97 ps of attempt b's baseline on
b35004c's placement. Its latest sinks are north gated registers behind
``core_gates_1_10``, whose input edge is 253 ps at SS::

    core_gates_1_buffer       BUFx24   fanout 16 (13 clock gates)  82.2 fF  far pin 264 ps
    core_gates_1_10_buffer    BUFx16f  fanout 16 (14 clock gates)  53.4 fF  far pin 101 ps

The leaf balance had raised 70 clock gates onto the gate H-tree, which
stretched its nets and slowed every gate below them. Two faults drove it.
A net counted by pins (up to 16) says nothing of its wire, and each move was
read from the timer after earlier moves, when a changed net had lost its
estimated parasitics and looked fast, so later gates were raised onto it
too. The balance target, the median at about 355 ps, also lay below every
north sink, so only the late gates could move.

The fix, in ``flow/cts_balance.tcl`` and ``flow/cts_tree.tcl``:

* Every move of a round is chosen before the first is made.
* A net takes a raised gate or a macro buffer only within its driver's load
  limit, the load at which the driver's rising edge at SS reaches 50 ps with
  a 40 ps input edge (BUFx12f 48 fF, BUFx16f 58 fF, BUFx24 69 fF). A gate is
  also raised only onto a net whose nearest pin has an edge of at most 40 ps.
* Each H-tree node of ``clk_core`` is delayed at its input towards the
  latest register leaf, from the roots down, before the leaves are balanced.
* The leaf target is 25 ps ahead of the latest register leaf, with 10 ps of
  tolerance, and macros are held 20 ps ahead of it. A sink on a net that
  also drives buffers is balanced on its own (the earliest sink of t3 was
  such a flop at 298 ps, beside a macro buffer on its tap).
* The tree stage prints every trunk and H-tree load against its limit (0 of
  97 over, highest 89% on ``core_tree_0``).

.. list-table:: ``clk_core`` at the tree stage, SS, 400g (ps; slew at TT with placement parasitics)
   :header-rows: 1

   * - Trial
     - Insertion
     - Skew
     - Register mean
     - Macros
     - Worst clock gate slew
     - Clock buffers
   * - baseline (release scripts)
     - 463
     - 167
     - 373
     - 296 to 366
     - 270 (24 gates over 60)
     - 1,556
   * - t1: load limit on raised gates and macro buffers
     - 451
     - 162
     - 374
     - 289 to 380
     - 216 (22 over 60)
     - 1,564
   * - t2: no balance at all
     - failed
     -
     -
     -
     -
     -
   * - t3: no gate raised
     - 429
     - 131
     - 376
     - 322 to 403
     - 30
     - 1,608
   * - t4: t1 with H-tree delays and the target under the latest leaf
     - 443
     - 145
     - 421
     - 390 to 410
     - 54
     - 2,687
   * - t4b: t4, no gate raised
     - 433
     - 135
     - 413
     - 388 to 402
     - 28
     - 2,531
   * - t5: t4 with the H-tree delays working
     - 522
     - 137
     - 498
     - 467 to 485
     - 54
     - 2,689
   * - t6: t5, moves chosen before any is made
     - 438
     - 55
     - 415
     - 383 to 421
     - 29
     - 1,429
   * - t7: t6, macros hung after the H-tree delays
     - 456
     - 54
     - 433
     - 402 to 429
     - not read
     - 1,998
   * - t8: t7, latest taken over register leaves only
     - 432
     - 69
     - 411
     - 363 to 402
     - 28
     - 1,441
   * - t8b: t8, macros hung before the H-tree delays (kept)
     - 432
     - 48
     - 411
     - 384 to 414
     - 28
     - 1,482
   * - t9: t8b, no new pin on a trunk or H-tree net
     - 439
     - 54
     - 411
     - 386 to 439
     - 28
     - 1,508

t2 stopped at ``check_placement``, since the macro buffers are legalized
only in the balance rounds. In t4 and t5 the H-tree delays read the timer
after earlier delays had changed the trunk net, which then looked 50 ps
fast, so both north roots were delayed too. In t7 one macro buffer hung
79 um from ``host_if.response_fifo.g_bank[0]`` set the latest leaf at
455 ps, and the whole tree was aimed under it.

In t8b (the same figures from ``make cts-tree check-tree``) the clock pins at
TT are at most 39.2 ps on registers, 28.0 ps on clock gates and 19.9 ps on
macros. ``clk_host`` moves from 337 ps and 67 ps to 339 ps and 69 ps. One
north macro (``lookup.table_bank[3]``) ends at 414 ps, 3 ps after the
register mean. Ten trunk and H-tree nets have a slower far pin than in the
baseline, seven of them because a macro buffer was hung or raised onto them
(``core_tree_1_01_11`` from 25 to 72 ps, ``core_tree_0_00`` from 103 to
133 ps), though the worst such pin is 133 ps against 264 ps before. t9 kept every new pin off those
nets, and the macros then came out late (up to 439 ps), so it was not kept.

Insertion stays 82 ps over the limit at the tree stage. The latest leaf
before any balance is 429 ps (north gated registers under
``core_gates_1_10_11`` and north registers under ``core_tree_1_11_01``), and
the balance adds 3 ps. Neither the repair stage, the routed layout nor the
FF corner was run on this tree.

Gate taps without the tree builder
----------------------------------

With the tree stage estimating clock wires on M6 and M7, the same placement
(route-12-8's) gave these figures at the tree stage (``make check-tree``,
SS, 400g). Run route-12-9 is commit c0f4017 (clock layers, the old balance),
route-12-10 is 6783383 (clock layers and the balance from the trunk), and
cts-12-17 is a scratch copy of 6783383 in which the gate taps are left out
of the tree builder's list.

.. list-table:: ``clk_core`` at the tree stage, clock wires at M6 and M7 (ps)
   :header-rows: 1

   * - Run
     - Insertion
     - Skew
     - Register mean
     - Macros
     - Worst clock gate slew at TT
   * - route-12-9 (old balance)
     - 372
     - 113
     - 330
     - 263 to 311
     - not read
   * - route-12-10 (balance from the trunk)
     - 391
     - 57
     - 365
     - 333 to 358
     - 32.9
   * - cts-12-17 (and route-12-11): gate taps drive their gates
     - 362
     - 62
     - 339
     - 310 to 338
     - 39.1

The balance from the trunk fixed the skew, but route-12-10's latest sink,
``scoreboard.page_store[11].page[3]``, arrived 71 ps later than in
route-12-9. In route-12-9 its clock gate had been raised onto the gate
H-tree net ``core_gates_1_10``, which then drove 16 loads. In route-12-10 the
load limit keeps the gate below the tree builder's two levels under
``core_gates_1_10_11`` (27.5 and 38.6 ps), ahead of the gate itself and the
two levels of its gated tree::

    core_gates_1_10_11_buffer/Y           BUFx16f   24.1  250.9
    clkbuf_0_core_gates_1_10_11/Y         BUFx12f   27.5  278.4   fanout 15
    clkbuf_2_2__f_core_gates_1_10_11/Y    BUFx16f   38.6  317.0   fanout 9
    scoreboard.page_store[11].gate.gate/GCLK ICGx2  24.6  341.6
    clkbuf_0_scoreboard.page_clock[11]/Y  BUFx12f   21.7  363.3
    clkbuf_2_1__f_scoreboard.page_clock[11]/Y BUFx16f 25.6 388.9

A gate tap serves the clock gates of one sixteenth of a half, in a box of
51 x 36 um, and in route-12-11's tree stage the 97 gates sit on 20 tap nets,
at most 15 on one (``core_gates_1_10_11``), so a BUFx16f can drive them
without a tree below it. Left out of the tree builder's list, each gate tap drives its
gates directly, which is attempt b's "clock gates fed from the last H-tree
level" without its overloaded taps. The change is kept (commit 2a4a508), and
run route-12-11 carries it to sign-off. route-12-9 and route-12-10 were
stopped during routing to free the machine for it.

Skew repair on the routed database, a trial
-------------------------------------------

route-12-11's tree read 62 ps of skew at the tree stage and 96 ps once
routed, so the tree stage's estimate cannot hold the last 15 ps. A trial
step in the first ECO round (run eco-12-11s, a scratch branch, not in the flow) read every
``clk_core`` leaf group's latency from the route stage's SPEF and put BUFx4
delay buffers in front of each group whose earliest sink lay more than 65 ps
under the latest sink, with no raises and no moved sinks. On a copy of
route-12-11's route database, 400g, after round 1:

.. list-table:: Skew repair in ECO round 1, route-12-11's database (ps)
   :header-rows: 1

   * - Figure
     - Round 1 as in the flow
     - With the skew step
   * - skew SS, FF
     - 96, 78
     - 73, 63
   * - insertion SS, FF
     - 392, 284
     - 389, 281
   * - macros SS
     - 301 to 335
     - 327 to 350
   * - setup SS, hold FF
     - +9.6, +6.0
     - +9.9, -7.4 (TNS -25.6 ps)
   * - delay buffers, router markers
     - none, 0
     - 157 in 139 groups, 0

The delayed groups' parent nets lost a large pin each and were routed
again, so the groups left on them came out up to 9 ps earlier than
predicted, and one BUFx4 added about 14 ps where 18 were predicted. The new
hold miss is at a crossing macro whose clock took two delay buffers, which
the second round would repair. A variant that aimed 8 ps higher delayed a
staging macro's clock buffer 150 um from its H-tree net; that net was
routed again and the macro became the latest sink at 392 ps. Rounds 2 and
3, the other modes and sign-off were not run on it, so the step is not in
the flow yet.

Attempt c: a landscape outline, reviewed and built to the tree stage
--------------------------------------------------------------------

A landscape outline of the same area (290.25 x 207.14 um, every edge kept)
would shorten the trunk. Before any run it was read against the
requirements and the plan (findings L1 to L6 in ``doc/design_review.rst``).
The reviewer moved the trunk buffers of route-12-9t by the landscape's
distances and timed them again with the tree stage's estimate: the mux stays
west of the keep-out, so the trunk to the core's centre shortens by 39 um
(157.6 to 119 um), and the latest sink gains 11 ps with west and east halves
or 21 ps with north and south halves, whose taps would then carry twice the
load (L2). From route-12-9t's 390 ps that leaves about 369 ps. The outline
also moves the far east bank enable 83 um further from ``ret_ready``, a path
with 35 ps of slack (L3), and changes the hand-off of release 1.0 (L5).

Trial cts-12-18 then built it up to the tree stage in a scratch checkout of
commit 2a4a508, with synthesis unchanged: the outline derived from its long
side (290.25 x 207.14 um), the page table as two facing pairs in the hub
with a 10 um gap on the centre line, the crossing macros one row above the
staging tops, the get pins above the fill pins, and the trunk climbing from
the mux to a centre buffer in that gap, which feeds H-trees over the west
and east halves (16 taps of 36 x 51 um each). The floorplan check passed.
Figures from ``make check-tree`` (SS, 400g):

.. list-table:: Landscape trial at the tree stage (ps)
   :header-rows: 1

   * - Variant
     - Insertion
     - Skew
     - Register mean
     - Macros
   * - portrait, commit 2a4a508 (cts-12-17)
     - 362
     - 62
     - 339
     - 310 to 338
   * - landscape, gate taps as in the portrait
     - 366
     - 85
     - 331
     - 281 to 327
   * - landscape without the centre buffer
     - 379
     - 72
     - 345
     - 308 to 340
   * - landscape, gate taps one level up (4 a half)
     - 347
     - 71
     - 319
     - 285 to 309
   * - portrait, gate taps one level up
     - 370
     - 102
     - 334
     - 318 to 339

The landscape alone saved about 10 ps on the latest leaf before balance (355
against 365 ps), as the review estimated. Only with the gate taps one level
up did it come under 350 ps, by 3 ps at the tree stage, where route-12-11
later showed the estimate to read 28 ps under the routed figure. The placed
timing (SS, 400g, ideal clocks) fell from -1.75 ps to -83.1 ps (TNS -3.65
ns): the fill address to the far west bank (``staging.f0_valid`` to
``staging.bank[2].west.macro/addr_in``, a buffer spending 128 ps across the
wider hub) and ``ret_ready`` to ``retire.r2_addr`` (-76 ps) and to the far
bank enables (-19.5 and -9.1 ps, against +47.5 and +48.4 ps in the portrait),
which is finding L3. The outline was therefore not routed and not adopted.
The repair stage, routing, the FF corner and the other modes were not run on
it.

Attempt d: a clock trim between two routes
------------------------------------------

We read every ``clk_core`` sink of route-12-12's final layout at SS (400g,
extracted) and grouped the sinks by the branch above them. Only 21 sinks
were over 370 ps, all of them ``retire.skid_data[320]`` to ``[340]``. Their
clock gate (``retire.g_lane[5].skid_gate``) sits in the hub at x = 51 um, and
its tree builder buffer drives six leaves there and six in the west margin,
50 um away across the west staging column. That wire took 41 ps with a
140 ps edge (``clkbuf_0_retire.skid_clock[5]`` to
``clknet_3_0__leaf_retire.skid_clock[5]_part15_part24_buffer``), so those
leaves ended at 384 to 392 ps and the hub leaves of the same gate at 332 to
336 ps. Without them the tree spanned 296 to 362 ps, and its latest sinks
(``staging.f0_data``, ``sequencer.get_data``) were in the south half,
whose trunk carries a delay buffer (``clock_delay_1`` and ``clock_delay_2``,
34 ps each) that the tree stage had put there to match the north half. The
north half, with no delay buffer above its latest sink, ended at 342 ps.
So the balance that the tree stage set with estimated wires is off by
about 20 ps between the halves once routed, where the clock nets of the
south half cross the staging columns whose M6 tracks carry the buses.

``flow/clock_trim.tcl`` reads the extracted latencies and, from the latest
sink down, takes out the lowest tree-stage delay buffer above each sink
later than 340 ps, with the gain that the timer shows across it. Leaf nets
that then start more than 68 ps before the new latest sink get BUFx4
buffers in front of their driver. On route-12-11's route database (the
route of route-12-12) it took out 15 delay buffers (25 to 34 ps each) and
added 50, and predicted 275 to 342 ps.

The first trial (eco-12-13t) ran the trim in ECO round 1 and routed the
changed nets again into the finished route. After round 1 the tree read
393 ps of insertion and 111 ps of skew. The H-tree net ``core_tree_0_11``,
whose four loads had been delay buffers and were now two BUFx24 inputs more,
was routed again through the tracks that were left: its wire capacitance
went from 25.1 to 33.9 fF and the edge at its far loads from 55 to 182 ps,
so ``core_tree_0_11_11`` came 44 ps later than predicted. The trunk net,
which lost ``clock_delay_2``, went from 55 to 64 ps of edge. That trial was
stopped after round 1.

The latencies of a global route alone were then compared with the
extracted ones of the same layout, to see whether the trim could run before
detailed routing. Against the extracted route of route-12-11 the global
route estimate read 21.7 ps late on average with 5.1 ps of spread, but
15.1 ps in the south gate branch against 25.0 ps in the north half, and the
far skid leaves read 23 ps early, the opposite way. It cannot see the wire
that sets the latest sink, so the trim reads the extracted first route.

In the flow the trim is now a stage between two routes: ``route_first.odb``
is routed and extracted as before, the trim writes ``clock_trim.odb`` with
every wire removed, and ``route.odb`` is routed from it from the start. The
first route is the same database as route-12-11's route (identical odb
file, run again at eight threads). ECO round 1 then delays a clock gate
whose registers all start more than 74 ps before the latest sink, with
BUFx4 buffers on the short net from the gate to its one buffer
(``flow/eco_gates.tcl``), because the final route moves latencies by up to
about 17 ps from the first route's.

.. list-table:: clk_core at SS in 400g, extracted (ps)
   :header-rows: 1

   * - Layout
     - Earliest
     - Latest
     - Skew
   * - route-12-11's first route, before the trim
     - 295.6
     - 389.6
     - 94
   * - trim, predicted on the first route
     - 274.6
     - 341.7
     - 67
   * - eco-12-13t, trimmed nets routed into the finished route
     - 282
     - 393
     - 111
   * - route-12-13, final route of the trimmed layout
     - 277.5
     - 358.6
     - 81
   * - route-12-13, final layout (two gate delays in ECO round 1)
     - 286.3
     - 358.8
     - 73

The final route's latest sinks are ``staging.f0_data`` under
``core_tree_0_10_11``, at 358.6 ps, where 333 were predicted: the H-tree net
``core_tree_0`` kept its loads but was routed differently, and the input of
``clock_delay_3`` on it moved from 178.0 to 195.0 ps. At TT the final route
read 290 and 68 ps, and at FF 256 and 62 ps (both pass). On the final
layout of route-12-13 all 233 sinks over 350 ps are in the south half and
still have tree-stage delay buffers above them (``clock_delay_3``, or
``clock_delay_20`` and a leaf delay), which a trim on the final route would
take out. The north half has none above its latest sinks and ends at
347 ps (342 on the first route), and shift is 10 ps later through the mux's
scan input. A trim of a trim would chase the router's changes again, so a
fifth attempt should shorten the paths themselves, such as the north
H-tree, whose root buffer sits at x = 83 um while its east node is 76 um
away.

Attempt e: shorter paths (route-12-14)
======================================

We read the latest sink's clock path of route-12-13's final layout stage
by stage, at SS in 400g with the extracted parasitics, in the south half
and in the north half (arrival at each cell's output, in ps):

.. code-block:: text

   south: staging.f0_data[186]/CLK, 358.8 ps
     clock_mux/clk_core_combine   NAND3x2   ( 85.6,   3.4)  47.4
     core_trunk_0_buffer          BUFx16f   ( 86.2,   5.5)  71.1
     clock_delay_1_buffer         BUFx4     (104.6,  72.8) 123.9
     core_tree_0_buffer           BUFx24    (104.4,  73.0) 150.9
     clock_delay_3_buffer         BUFx4     (194.0,  37.4) 236.9
     core_tree_0_10_buffer        BUFx16f   (193.8,  37.1) 261.5
     core_tree_0_10_11_buffer     BUFx24    (202.7,  55.2) 298.3
     clkbuf_0_core_tree_0_10_11   BUFx16f   (202.7,  54.9) 326.2
     clkbuf_4_11__f_...           BUFx12f   (204.9,  67.1) 357.7
   north: host_if.response_fifo.header[40][12]/CLK, 346.6 ps
     core_trunk_1_buffer          BUFx16f   (104.2, 145.1) 124.8
     core_tree_1_buffer           BUFx24    ( 83.9, 216.9) 168.9
     core_tree_1_11_buffer        BUFx16f   (160.1, 253.1) 216.7
     core_tree_1_11_01_buffer     BUFx24    (125.9, 271.2) 257.2
     clkbuf_0_core_tree_1_11_01   BUFx12f   (126.6, 271.5) 274.2
     clkbuf_1_0__f_...            BUFx16f   (119.3, 270.4) 303.9
     clkbuf_leaf_8_...            BUFx16f   (110.3, 284.2) 339.1

Three things lengthen these paths. The H-tree put each node at the centre
of its box, and where that centre fell on a macro the buffer went to the
nearer free edge. The north root ``core_tree_1`` stood at x = 83.9 um, off
the table macros, while the centre of its 2,379 sinks is at (133.4, 218.7),
and its east node at (160.1, 253.1) for sinks centred at (127.6, 258.2),
so the north path runs west, east and west again. In the south half the
quadrant nodes sat at the die edges (``core_tree_0_10`` at x = 193.8 um),
one of them driving a tap with four sinks 81 um away. Every register tap
drove one load, the tree builder's root buffer at the same point, so two
buffers stood in series there (17 to 28 ps). And ``scan_clk`` entered
through the LVT BUFx2 port buffer that placement gives every input, since
``scan_clk`` is no clock in the flow's constraints: 25.6 ps at the gate
input against 19.3 ps for ``clk_fast`` through its pin buffer, and 57.1
against 47.4 ps at the mux output.

The changes (commit 3cda84e) place every ``clk_core`` H-tree root and node,
for the registers and for the clock gates, at the centre of the sinks below
it, found from the sinks' locations; take out the root buffer that the tree
builder puts behind each register tap, so that the tap drives the first
level of its tree; replace ``scan_clk``'s port buffer with the pin buffer
that ``clk_fast`` has (BUFx6f, SLVT), beside the pin; and lower the clock
trim's ceiling from 340 to 333 ps, 17 ps under the limit, which is how far
route-12-13's final route moved a branch against its first route. The
scan input stays on the NAND3's C pin and ``clk_fast`` on B, because the
pulse check of the mode switch rests on the ``clk_fast`` path as it is.

Two steps on the way were not kept. Splitting each node's sinks into four
equal groups at their medians, with the nodes at the groups' centres, gave
373 ps, because one tap's group lay on both sides of the west staging
column and its leaves ended at 365 to 382 ps before the balance, which then
delayed everything else towards them. Taking out the taps' root buffers
first left the three west staging macros at 263 to 280 ps against a mean
of 320 ps (78 ps of skew): the leaf balance had raised their buffers above
their taps, where no balance root reached them again. The balance now
starts from the H-tree nodes too.

.. list-table:: clk_core at the tree stage, placement parasitics, on the placement of route-12-13 (ps)
   :header-rows: 1

   * - Tree
     - SS 400g insertion / skew
     - SS shift insertion
     - FF 400g insertion / skew
     - Register mean at SS
     - Macros at SS
   * - route-12-13 (commit ac97bf2)
     - 362 / 62
     - 372
     - 257 / 50
     - 339
     - 310 to 338
   * - cts-12-19 e1: node at the sinks' centre, equal groups (not kept)
     - 373 / 51
     - 376
     -
     - 354
     - 322 to 351
   * - e2: node at the sinks' centre, ``scan_clk`` pin buffer
     - 355 / 50
     - 357
     -
     - 333
     - 305 to 324
   * - e3: and tap root buffers taken out
     - 341 / 78
     - 343
     -
     - 320
     - 263 to 326
   * - e4: and the balance from the H-tree nodes (commit 3cda84e)
     - 338 / 45
     - 340
     - 244 / 38
     - 321
     - 293 to 326

The latest sink at the tree stage is now ``sequencer.next_line[25]`` in
the north half under ``core_tree_1_10_11``: mux 48, trunk 73, north trunk
135, root 192, east node 239, tap 272, two levels of the tree builder,
355 ps before the taps' root buffers went and 338 ps after. Shift is 2 ps
behind 400g, where it was 10 ps.

The first attempt at route-12-14 (commit d63b051, from an empty build
folder) was stopped after its first route. Its global route needed 50 extra
iterations, dropped the spacing rule from two taps itself and ran 50 more:

.. code-block:: text

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: core_tree_0_00_00
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: core_tree_0_00_01
   Global route in 1754 s

It ended without overflow, but with detours: setup at SS read -824 ps on
the global route and -602.7 ps on the detailed route, where a BUFx2 on the
table write path (``place3703``) took 664.6 ps behind a 70.6 fF net. The tap
nets had the double spacing of the H-tree, which did no harm while each tap
drove only the tree builder's root buffer beside it. Without that buffer a
tap net spans its box, and the spaced ones of the west margin crowded M6
over the west staging column. A global route of the same tree database with
the rule taken off the 26 register taps (run gr-12-14t) converged in 8 extra
iterations and 231 s, at -69 ps estimated, so the taps keep the default rule
(commit 51dc68b), and the run was started again from an empty build folder.

.. list-table:: clk_core in route-12-14 at SS in 400g (ps)
   :header-rows: 1

   * - Layout
     - Earliest
     - Latest
     - Skew
   * - tree stage, placement parasitics
     - 293
     - 338
     - 45
   * - first route, extracted
     - 277.9
     - 343.4
     - 65
   * - trim, predicted on the first route
     - 277.9
     - 330.3
     - 52
   * - final route of the trimmed layout, extracted
     - 276.6
     - 336.8
     - 60

On the first route the latest sinks were ``retire.ret_data`` in the west
margin, under the delay buffer ``clock_delay_7`` that the tree stage had put
in front of the tap ``core_tree_0_01_00``. The trim took out that buffer and
two others (38.6, 32.6 and 41.7 ps across them) and needed no leaf delays.
The final route moved the latest sink by 6.5 ps against the prediction,
within the 17 ps margin. Its latest sink is the clock pin of the staging
macro ``staging.bank[0].east``, hung 20 ps ahead of the registers at the tree
stage:

.. code-block:: text

   staging.bank[0].east.macro/clk, 336.8 ps on the final route
     clock_mux/clk_core_combine   NAND3x2   ( 85.6,   3.4)  47.9
     core_trunk_0_buffer          BUFx16f   ( 86.2,   5.5)  71.9
     clock_delay_1_buffer         BUFx4     (113.5, 106.0) 132.2
     core_tree_0_buffer           BUFx24    (113.3, 105.7) 160.9
     core_tree_0_11_buffer        BUFx16f   (150.2, 120.3) 212.8
     clock_delay_10_buffer        BUFx4     (200.6,  91.4) 266.5
     core_tree_0_11_10_buffer     BUFx16f   (200.4,  91.1) 297.0
     macro_clock_20_buffer        BUFx12f   (193.7,  84.9) 334.1

ECO round 1 found no early clock gate, and the clock slew stage resized
two leaf buffers. On the final layout ``make check-clocks-final`` passes in
every mode and at every corner:

.. code-block:: text

   PASS 400g  clk_fast  slow     sinks  9248  insertion   337 ps  skew   60 ps  mean   311 ps  macros 277 to 337
   PASS 400g  clk_fast  typical  sinks  9248  insertion   275 ps  skew   52 ps  mean   248 ps  macros 223 to 270
   PASS 400g  clk_fast  fast     sinks  9248  insertion   243 ps  skew   48 ps  mean   216 ps  macros 195 to 235
   PASS 200g  clk_slow  slow     sinks  9248  insertion   335 ps  skew   60 ps  mean   309 ps  macros 275 to 335
   PASS shift scan_clk  slow     sinks  9248  insertion   338 ps  skew   60 ps  mean   313 ps  macros 279 to 338
   PASS 400g  clk_host  slow     sinks  1836  insertion   295 ps  skew   67 ps  mean   279 ps  macros 227 to 256

.. list-table:: clk_core at SS on the final layout, extracted (ps)
   :header-rows: 1

   * - Run
     - 400g insertion / skew
     - 200g insertion
     - shift insertion
   * - route-12-13 (attempt d, release 1.2)
     - 359 / 73
     - 357
     - 369
   * - route-12-14 (attempt e)
     - 337 / 60
     - 335
     - 338

Scan hops and hold buffers
==========================

Hold repair after the trees of route-12-4 added 9,827 buffers.
``tests/hold_classes.tcl`` (``make report-hold``) counts the hold endpoints
of the tree database before repair by class, at FF with placement
parasitics, and follows each hold buffer of the repaired database to the
endpoints that it delays. In 400g (200g is the same apart from the ports):

.. list-table:: route-12-4's tree database, 400g, FF, margin 10 ps
   :header-rows: 1

   * - Class
     - Below 0
     - Below the margin
     - Worst (ps)
     - Hold buffers
   * - scan hop across H-tree taps
     - 1,210
     - 1,718
     - -50.2
     - 4,787 (every scan hop)
   * - scan hop under one tap, across leaves
     - 123
     - 945
     - -10.0
     -
   * - scan hop under one leaf
     - 0
     - 0
     -
     -
   * - functional path across taps
     - 58
     - 348
     - -31.4
     - 151
   * - into a macro
     - 246
     - 473
     - -24.7
     - 838
   * - from an input port (mostly ``fill_data``)
     - 544
     - 704
     - -40.5
     - 4,021
   * - total
     - 2,181
     - 4,217
     - -50.2
     - 9,827

A scan hop has no logic: at FF its clock to QN is 33 ps, against 5.3 ps of
hold, 8 ps of uncertainty and the 10 ps margin, so the capture clock may be
at most about 10 ps later than the launch clock, plus the common path
credit. The chains were stitched along rows at placement, before any tree
existed, so 2,434 hops joined flops under different H-tree taps, whose early
arrivals at FF differ by up to 60 ps (south taps 223 to 226 ps, north ones
254 to 259 ps). For example ``lookup.c4[22]/SI`` is fed from a flop 5.4 um
away across the half boundary: launch through the gated tree at 215.5 ps,
capture through ``core_tree_1_10_00`` at 291.7 ps, a common path of the
trunk only, slack -50.2 ps.

The fix is ``flow/scan_restitch.tcl``, at the end of the tree stage: each
domain's flops are ordered by tap, then by leaf, then by position, and cut
into the same chains of the same lengths, never ending on a synchronizer's
first stage. Buffers that the old hops left without a load are removed (24).
On a copy of route-12-4's placed database, through the repair stage:

.. list-table::
   :header-rows: 1

   * - 
     - route-12-4
     - restitched (cts-12-14)
   * - hops under one leaf, one tap, across taps
     - 3,277, 5,533, 2,434
     - 10,316, 867, 61
   * - scan hops below the margin (below 0)
     - 2,663 (1,333)
     - 69 (9)
   * - hold buffers
     - 9,827
     - 5,341
   * - cells after the repair stage
     - 64,176
     - 59,679
   * - setup, hold after the repair stage (ps, estimated)
     - +4.3, +7.0
     - +1.9, +7.0

The chain check of ``tests/check_floorplan.tcl`` passes on cts-12-14's
database (5 x 1,844, 2 x 910, 212 flops, every scan flop on a chain).
``tests/hold_classes.tcl`` fails when its endpoint search is cut short
(``HOLD_PATH_LIMIT=1000``: "classes hold 1189 and 1300 endpoints, the design
2181 and 4217"). The port class (4,021 buffers, with the input delay's
minimum at 0 from the clock's mean arrival) is the largest left, and its
cause was not analysed. Freeing the kit's HB hold cells was traced on the
same database: the repair stage used 4,714 HB4xp67, whose 119 ps at SS
(against 45 ps for the BUFx2 it replaced) took a 512-bit enable path of the
host response from +16.8 to -42.9 ps, so the resizer's hold repair does not
seem to charge an HB cell's slow-corner delay to setup. They stay barred.
