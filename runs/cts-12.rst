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
