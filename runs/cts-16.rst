==================================
Clock trees, first pass, 16 slots
==================================

``flow/cts.tcl`` was run by hand on the placed 16-slot database of run
place-16-3, before the slot count moved to 12. It takes the macro clock pins
off the tree, moves the host and ring reset synchronizers to their domains'
sinks, adds SLVT pin buffers, builds the clk_core trunk from the mux up the hub
to a branch point at y 160 um with a register tap and a clock gate tap for each
band, builds the clk_host trunk to the north band, lets the tree builder build
below the taps with all 98 gated nets listed, hangs each macro clock pin early
through a buffer of its own, balances the leaf groups, and then repairs setup
and hold at SS and FF with the SDC read again. The trees miss their budget.

.. list-table:: ``tests/clock_tree_report.tcl``, rising edge, late latency (ps)
   :header-rows: 1

   * - Mode
     - Tree
     - Insertion SS / FF
     - Skew SS / FF
     - Result
   * - 400g
     - clk_fast to clk_core
     - 491 / 368
     - 296 / 234
     - fail
   * - 200g
     - clk_slow to clk_core
     - 490 / 368
     - 296 / 234
     - fail
   * - shift
     - scan_clk to clk_core
     - 460 / 355
     - 281 / 232
     - fail
   * - all
     - clk_host
     - 345 / 262
     - 64 / 51
     - pass
   * - all
     - clk_ring
     - 170 / 118
     - 26 / 22
     - pass

About 160 ps of the core skew is one sink: ``mode_ctrl.select_slow`` was
clocked from the branch net, 195 ps into the tree, because its half-cycle path
into the mux's fast-side synchronizer failed setup by 50 ps. Without it the
core skew is about 130 ps. Insertion at SS goes about 60 to 75 ps to the pin
buffer and the mux, 135 ps to the trunk (a branch net of 56 to 60 fF is
slow), and 160 to 200 ps to the five or six levels that the tree builder puts
below each tap; the two 512-bit gated nets (``response.data_clock``,
``retire.skid_clock``) add a gate and four more levels. Letting the tree
builder build everything from the clock pins gave 515 to 647 ps.

After repair, setup at SS is -16.5 ps (``staging.epoch_ok`` into a staging
macro, the price of clocking the macros early) and hold is -31 ps at SS and
-80 ps at FF (``fill_data[447]`` into ``staging.f0_data[447]`` behind a delay
buffer). Hold repair left 12,525 instances named ``hold*`` and the block grew
to 71,568 cells, so the tree's skew is also what drives the cell count.

Next: shallower register trees with larger leaves and one driver of the
branch net per band, an early tap of their own for the two wide gated nets,
retiming the select's half-cycle path into the mux instead of skewing its
clock, the scan_en case lifted around ``repair_design`` as placement does, and
the reset synchronizer move done in placement. The clock-pin slew was not
measured, since the SDC sets no clock slew limit. ``make cts`` and ``make
check-clocks`` were not run as make targets in this pass.
