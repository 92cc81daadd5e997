=====================================
Mode switch on the netlist with delays
=====================================

The mode-switch run of the testbench was first taken through
``tests/mode_switch_routed.sh`` on the tree stage's database of the release
build of commit b35004c (``cts.odb``, before routing), to try the scripts
before a routed database existed. The SDF came from that database with
placement parasitics in place of the SPEF, so the figures below are from a
trial and not from the final layout.

Trial on the tree stage, commit b35004c
========================================

The SDF matched the netlist whole (59,695 cells, 279,048 IOPATH and 159,282
INTERCONNECT entries), and 28 delay elements were put on the mux path. The
mux cells' delays (rise/fall) were::

    SDF SS: clock_mux/clk_core_combine/Y 20.0/35.5 ps, clock_mux/clk_fast_gate/Y 17.3/18.0 ps
    SDF FF: clock_mux/clk_core_combine/Y 11.3/18.9 ps, clock_mux/clk_fast_gate/Y 9.8/10.0 ps

Both runs went through one switch to 200G and back and stopped 1,000 core
cycles later. The line accounting and the switches passed, and the pulse
check failed on every low phase of ``clk_fast``::

    PASS mode_switch_routed_SS lines: ... no line lost or duplicated, 730 lines in flight at the end
    FAIL mode_switch_routed_SS pulses: 15629 phases shorter than 555.5 ps
    FAIL mode_switch_routed_SS pulses: low phase of 537.8 ps at 35624306 fs

.. list-table:: Trial on the tree stage (ps)
   :header-rows: 1

   * - Corner
     - Steady high, ``clk_fast``
     - Steady low, ``clk_fast``
     - Shortest phase within 100 ns of a switch
   * - SS
     - 573.2
     - 537.8
     - 537.8
   * - FF
     - 563.4
     - 547.6
     - 547.6

No phase at a switch was shorter than the steady phases, so the mux switched
cleanly. The short low phases come from the OR3 of the mux, which passes a
falling edge 15.5 ps (SS) later than a rising one, and the pin buffer and
wires add about 2 ps more. Every low phase of ``clk_core`` on ``clk_fast`` is
then 17.7 ps short of the 555.5 ps of the source.

The fix is in synthesis: the gates become NAND2 and the combining cell a
NAND3 (``flow/synth.tcl``). In a small OpenSTA test at SS with the pin buffer
in front and 5 to 10 fF of load, the OR3 path showed 18.5 to 19.3 ps between
its two edges and the NAND path 1.3 to 2.5 ps. Any difference between the
two edges leaves one phase under the source's half period, so the pulse
check can still fail by a few picoseconds on a steady clock.

Final layouts of route-12-7 and route-12-8
==========================================

Both runs have the NAND mux, and route-12-8 (release 1.0, commit 1667c3a)
changed only 9 cells in its third ECO round, none on the mux path. ``make
check-mode-switch-routed`` gave the same figures on both final netlists,
with the SDF from the extracted layout at SS and FF. The mux delays
(rise/fall) were::

    SDF SS: clock_mux/clk_core_combine/Y 20.9/10.7 ps, clock_mux/clk_fast_gate/Y 14.3/9.9 ps

A rising edge of ``clk_fast`` passes a falling NAND2 output and a rising
NAND3 output (30.8 ps with the wires), and a falling edge the other two
(25.0 ps), so the high phases are now the short ones.

.. list-table:: Mode-switch run on the final netlist, route-12-7 and route-12-8
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - select changes, each seen as a source change at ``clk_core``
     - 2
     - 2
   * - steady high phase on ``clk_fast`` (ps)
     - 551.1
     - 552.8
   * - steady low phase on ``clk_fast`` (ps)
     - 559.9
     - 558.2
   * - shortest phase within 100 ns after each switch (ps)
     - 551.1
     - 552.8
   * - longest low phase at a switch (ps)
     - 2,126.4
     - 2,123.7
   * - shortest phase in the whole log, before the first reset (ps)
     - 10.7
     - 6.0
   * - fills, retire lines
     - 3,979, 3,431
     - 3,979, 3,431
   * - lines lost, duplicated, in flight at the cut
     - 0, 0, 729
     - 0, 0, 729

The line accounting, the periods (1,111.0 and 1,667.0 ps) and the switches
pass, and the pulse check fails::

    FAIL mode_switch_routed_SS pulses: 15631 phases shorter than 555.5 ps
    FAIL mode_switch_routed_SS pulses: high phase of 10.7 ps at 1 fs
    FAIL mode_switch_routed_SS pulses: high phase of 551.1 ps at 35045801 fs

The two kinds of short phase have different causes. Every steady high phase
on ``clk_fast`` is 4.4 ps (SS) or 2.7 ps (FF) short of 555.5 ps, which is
the remaining difference between the mux path's rising and falling delays,
against 17.7 and 7.9 ps with the OR3. No phase after the first reset is
shorter than these steady phases, so the switches themselves add no short
pulse. The phases of 10.7 and 6.0 ps lie in the first 1.2 ns of the run,
before the first reset, while the mux's enable flops and the select still
hold their random power-up values; the specification lets the mux settle
from any power-up state, and these were read from the log, not measured by
the check, which judges the whole log. The check still fails, and the item
stays open.

Arc of the switching input
==========================

The delay table of ``tests/mode_switch_routed.py`` gave each cell output on
the mux path one delay element, with the largest IOPATH of the cell for each
edge. For the NAND3 that is the arc from input C (``scan_clk``'s gate), 20.5
ps for a rising output, where ``clk_fast`` enters at B with 17.8 ps, and for
the NAND2 the arc from the enable input B. The SDF of route-12-8 at SS::

    (IOPATH B Y (15.1190::17.8106) (9.0429::10.2677))    clk_core_combine, clk_fast's input
    (IOPATH C Y (17.6123::20.4827) (9.1121::9.9679))     clk_core_combine, scan_clk's input

So the run had 4.4 ps of difference between the edges where static timing
has 0.8 ps. Each input pin of a gate on the path now has its own element,
with the wire into the pin and the arc from that pin, and a flop keeps its
clock to output delay at its output (41 elements in place of 28). Rerun on
the final netlist of route-12-8 (commit 1667c3a) with the SDF of that run:

.. list-table:: Steady phases of ``clk_fast`` at the mux output after the first reset, from the run logs (ps)
   :header-rows: 1

   * - Model
     - SS high
     - SS low
     - FF high
     - FF low
   * - one element per output, largest arc
     - 551.1
     - 559.9
     - 552.8
     - 558.2
   * - one element per input pin, its own arc
     - 554.7
     - 556.3
     - 554.4
     - 556.6

::

    FAIL mode_switch_routed_SS pulses: high phase of 554.7 ps at 35041644 fs
    PASS mode_switch_routed_SS lines: 3979 fills and 3431 retire lines, 53 whole pages, no line lost or duplicated, 729 lines in flight at the end
    FAIL mode_switch_routed_FF pulses: high phase of 554.4 ps at 35021212 fs

OpenSTA on the same database (SPEF, no derates) gives 0.80 ps at SS and
1.10 ps at FF between the rising and falling arrivals at the mux output, in
line with the run. We also swapped the pin buffer (BUFx4f to BUFx12f), the
gate (NAND2xp67 to NAND2x2) and the combining cell (NAND3xp33 to NAND3x2) in
an OpenSTA session, 72 combinations at each corner. The present cells are
among the best. The smallest difference at both corners was 0.87 ps (BUFx10,
NAND2x2, NAND3x2: -0.53 ps at SS, +0.87 ps at FF), and no combination came
under 0.5 ps at both. The cells were left as they are, and the pulse check
still fails by 0.8 ps (SS) and 1.1 ps (FF).

Release 1.1, route-12-12
========================

The final netlist of route-12-12 (commit 1b2c7a6), whose clock nets run on
M6 and M7, gave the same line accounting and nearly the same phases as
route-12-8's with the per-pin model, within 0.1 ps::

    SDF SS: 41 delay elements on the mux path, clock_mux/clk_core_combine/B 10.7/18.3 ps, ... clock_mux/clk_fast_gate/A 9.0/14.3 ps
    FAIL mode_switch_routed_SS pulses: high phase of 554.6 ps at 35041899 fs
    PASS mode_switch_routed_SS lines: 3979 fills and 3431 retire lines, 53 whole pages, no line lost or duplicated, 729 lines in flight at the end
    FAIL mode_switch_routed_FF pulses: high phase of 554.4 ps at 35021340 fs

.. list-table:: Steady phases of ``clk_fast`` after the first reset, route-12-12, from the run logs (ps)
   :header-rows: 1

   * - Corner
     - High
     - Low
   * - SS
     - 554.6
     - 556.4
   * - FF
     - 554.4
     - 556.6

The pulse check fails by 0.9 ps at SS and 1.1 ps at FF, and stays listed in
``signoff/pending``.

On the final netlist of route-12-13 (commit ac97bf2), where only the clock
tree below the mux changed, the lines pass as before and the steady high
phases are 554.7 ps at SS and 554.4 ps at FF::

    FAIL mode_switch_routed_SS pulses: 15632 phases shorter than 555.5 ps
    PASS mode_switch_routed_SS lines: 3979 fills and 3431 retire lines, 53 whole pages, no line lost or duplicated, 729 lines in flight at the end
    FIGURE mode_switch_routed_SS_pulse_steady_min_high_ps 554.7
    FIGURE mode_switch_routed_FF_pulse_steady_min_high_ps 554.4

The low phases of that run were not read from its logs.

On the final netlist of route-12-14 (commit 51dc68b), where the tree below
the mux changed again and ``scan_clk`` got its own pin buffer, the mux path
of ``clk_fast`` and ``clk_slow`` is the same, and the result is within
0.1 ps of route-12-13's::

    FAIL mode_switch_routed_SS pulses: 15632 phases shorter than 555.5 ps
    FAIL mode_switch_routed_SS pulses: high phase of 554.6 ps at 601074 fs
    PASS mode_switch_routed_SS lines: 3979 fills and 3431 retire lines, 53 whole pages, no line lost or duplicated, 729 lines in flight at the end
    FIGURE mode_switch_routed_SS_pulse_steady_min_high_ps 554.6
    FIGURE mode_switch_routed_FF_pulse_steady_min_high_ps 554.3

The 11.8 ps (SS) and 11.4 ps (FF) low phases that the check also lists lie
in the first 1.2 ns, before the first reset, while the mux's flops still
hold their power-up values. No work was done on the pulse limit in this
run: the check was run again on the new layout.
