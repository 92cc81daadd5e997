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
