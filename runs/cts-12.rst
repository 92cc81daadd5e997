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
