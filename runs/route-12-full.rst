=======================================
Full runs of make signoff from checkouts
=======================================

Two runs of ``make signoff NUM_THREADS=7`` were started from fresh clones,
each with an empty ``build/``, so that every stage from synthesis to the
verdict was rebuilt from committed files. route-12-3 is commit 4b8eb32: the
staging macros of a column one cell row apart, the grid twice as dense on M7
to M9 and on the macros' M5, and a 20 ps slew and setup margin in the ECO.
route-12-4 is commit 3675b33, which adds the clock leaf changes of cts-12-12
(``runs/cts-12.rst``). They ran side by side on seven threads each. In both
clones ``signoff lock`` had no locked folder to compare with, so its check
reads "not applicable" there; it passes in the working checkout.

Grid trial on route-12-2
========================

Before these runs, the grid change was judged on the routed database of
route-12-2 alone. Its supply straps were taken up (``pdngen -ripup``) and
built again with M7 to M9 at 10.8 um and the table and crossing macros' M5
at 2.7 um, and ``signoff run --only ir`` read the result (the signal wires
that the new straps cross do not enter the drop analysis)::

    drop/VDD  2.0313 % (at most 3), 14.2 mV at host_tree_buffer (102.168, 243.27)
    drop/VSS  1.5736 % (at most 3), 11 mV at clkbuf_0_host_tree_01_11_00 (65.556, 270.54)

against 3.89% and 3.73% with the old grid (signoff-12-2). pdngen removed
the same 29 M2 to M5 via arrays (``PDN-0195``) as in the floorplan stage.

route-12-3
==========

.. list-table:: Stages of route-12-3, 400g, SS unless stated (ps)
   :header-rows: 1

   * - Stage
     - Setup
     - Hold SS
     - Hold FF
     - Notes
   * - placement, ideal clocks
     - -37.4
     - +10.8
     -
     - 52,002 cells
   * - trees and repair
     - -33.0
     - 0
     - 0
     - 11,239 hold buffers
   * - detailed route
     - -29.6
     - -6.1
     - -26.9
     - 0 overflow, 0 violations, 42 minutes of detailed routing
   * - ECO round 1, extracted
     - +18.8
     - +23.6
     - -0.7
     - 3,158 cells changed, 6,033 nets routed again

Global route (``GRT-0096``)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              846358        187715           22.18%             0 /  0 /  0
    M3             1206203        442479           36.68%             0 /  0 /  0
    M4             1034237        156937           15.17%             0 /  0 /  0
    M5             1288148        297561           23.10%             0 /  0 /  0
    M6             1265482        287046           22.68%             0 /  0 /  0
    M7             1286452        101963            7.93%             0 /  0 /  0

The row gap removed both M4 markers of route-12-2, and the denser grid took
the drop from 3.89% to 1.93% (13.5 mV). The ECO route stopped twice on
``DRT-1231`` (``response.rsp_data[318]/SE``, then ``lookup.c1[33]/SE``) and
routed clean on the third attempt.

The verdict was SIGNOFF FAIL, with 23 checks passing::

    FAIL  slack  hold/400g/FF: -0.000692 ns (at least 0), response.rsp_data[269]$_DFF_P_/QN to
          host_if.response_fifo.g_bank[4].data_bank.macro/wdata_in[13]; 1 of 25338 endpoints miss
    OPEN  electrical  slew/400g/SS: 3 pins over; worst host_reset_sync.reset_stage[2]$_DFF_P_/SE 0.3623 ns (at most 0.32)
    OPEN  clocks  slew/400g/TT: 73.767 ps (at most 60), response.rsp_data[4]$_DFF_P_/CLK; 2 of 11256 pins over
    SIGNOFF FAIL isonoe_rpf (not signed off): 23 passed; failed: routing, ir, slack; open: clocks, electrical

The routing and ir checks failed only because their pending rows no longer
had anything under them. Setup met at every mode and corner (worst +18.8 ps
at SS in 400g). The three slew pins are the scan enable inputs of the host
reset synchronizer. The tree stage moves those flops to the centre of the
``clk_host`` sinks in the north band, and their ``scan_en`` net is then
driven from the input buffer at the south edge, 270 um away, with 45 fF of
wire. Neither repair stage changes that net, so the fix belongs before the
trees are routed (a buffer beside the moved flops).

Second ECO round on route-12-3
==============================

The second ECO round (commit 4366555) was run by hand on the round-one
database of route-12-3, with that run's extracted SPEF, followed by the
final stage. It changed 50 cells and routed 108 nets again, with no
router violation. Its own final report::

    slow setup 6.9 ps, hold 23.6 ps
    fast setup 186.0 ps, hold 6.5 ps
    host_reset_sync.reset_stage[2]$_DFF_P_/SE  320.00  363.69  -43.69 (VIOLATED)

So the hold miss closed and the scan enable slew stayed. The signoff command
was not run on this database.

route-12-4
==========

.. list-table:: Stages of route-12-4, 400g, SS unless stated (ps)
   :header-rows: 1

   * - Stage
     - Setup
     - Hold SS
     - Hold FF
     - Notes
   * - placement, ideal clocks
     - -37.4
     - +10.8
     -
     - 52,002 cells, the same placement as route-12-3
   * - trees and repair
     - -22.9
     - 0
     - 0
     - 29 leaf buffers moved, 21 leaves split, 9,827 hold buffers
   * - detailed route
     - -38.9
     - -9.4
     - -27.1
     - 0 overflow, 0 violations, 41 minutes of detailed routing
   * - ECO round 1, extracted (signoff)
     - +9.0
     - +11.7
     - +3.2
     - 1,660 cells changed, 3,137 nets routed again

The verdict was::

    OPEN  electrical  slew/400g/SS: 3 pins over; worst host_reset_sync.reset_stage[2]$_DFF_P_/SE 0.3467 ns (at most 0.32)
    PASS  clocks ... slew/400g/TT 35.414 ps (at most 60), host_if.response_fifo.header[46][12]$_DFFE_PP_/CLK; 0 of 11256 pins over
    SIGNOFF FAIL isonoe_rpf (not signed off): 23 passed; failed: routing, ir, slack, clocks; open: electrical

Routing, ir, slack and clocks failed only on pending rows with nothing left
under them, which have since been removed. The leaf changes took the worst
clock-pin slew at TT from 78.5 ps (route-12-2) to 35.4 ps. The static drop
was 1.93% on VDD and 1.44% on VSS, and power 151.1 mW at TT. The clock tree
report on the routed layout, with the extracted parasitics::

    FAIL 400g  clk_fast  slow     sinks  9248  insertion   398 ps  skew  117 ps  mean   361 ps  macros 281 to 344
    FAIL 400g  clk_fast  fast     sinks  9248  insertion   296 ps  skew   91 ps  mean   260 ps  macros 204 to 257
    PASS 400g  clk_host  slow     sinks  1836  insertion   309 ps  skew   66 ps  mean   293 ps  macros 243 to 270

The same three scan enable pins as in route-12-3 stay over the slew limit.

The second ECO round was run by hand on route-12-4's round-one database, as
for route-12-3. Round one had met timing, so the slew pins alone started it.
It changed 36 cells, routed 76 nets again with no violation, and its own
final report gave setup +16.5 ps at SS and hold +3.2 ps at FF, with the
three pins still at 346.7 ps.

The signoff command was then run on that database (signoff-12-5, ``signoff
run signoff/isonoe_rpf.toml -D flow=`` the round-two folder, from the working
checkout). It read the pending list from before the stale rows were removed,
and gave the same picture as route-12-4: 24 checks passed (lock included),
setup +16.5 ps and hold +3.2 ps at worst, clock-pin slew 35.4 ps at TT, drop
1.93%, 65,833 placed cells, and only the three scan enable pins open::

    OPEN  electrical  slew/400g/SS: 3 pins over; worst host_reset_sync.reset_stage[2]$_DFF_P_/SE 0.3467 ns (at most 0.32)
    SIGNOFF FAIL isonoe_rpf (not signed off): 24 passed; failed: routing, ir, slack, clocks; open: electrical

route-12-6
==========

``make final gds NUM_THREADS=8`` in a fresh clone at commit b35004c, with an
empty ``build/``: the clock tree of ``runs/cts-12.rst`` (double spacing on
the trunk and H-tree nets, macros 15 ps ahead), the scan chains stitched
again by tap and leaf, and the electrical repair with the test inputs' case
lifted. The signoff command was not run on it, because the mux change below
came first. Its database served to try the views, the Liberty check and the
routed mode-switch run.

.. list-table:: Stages of route-12-6, 400g, SS unless stated (ps)
   :header-rows: 1

   * - Stage
     - Setup
     - Hold SS
     - Hold FF
     - Notes
   * - placement, ideal clocks
     - -37.4
     -
     -
     - 52,002 cells
   * - trees and repair
     - no miss
     - no miss
     - no miss
     - 5,341 hold buffers, 59,679 cells
   * - detailed route
     - -49.2
     - +9.7
     - -8.8
     - 0 overflow, 0 violations
   * - ECO rounds 1 and 2, extracted (flow)
     - +5.1
     - +25.6
     - +7.0
     - 537 cells new or resized and 280 hold buffers in round 1

The ECO route stopped once on ``DRT-1231`` (``scoreboard.wait_entry[11].tag[3]/SE``)
and routed clean on the second attempt. On the final layout with the
extracted parasitics (``tests/clock_tree_report.tcl``)::

    FAIL 400g  clk_fast  slow     sinks  9248  insertion   387 ps  skew  113 ps  mean   346 ps  macros 274 to 320
    FAIL 400g  clk_fast  fast     sinks  9248  insertion   290 ps  skew   89 ps  mean   248 ps  macros 200 to 246
    PASS 400g  clk_host  slow     sinks  1836  insertion   299 ps  skew   69 ps  mean   284 ps  macros 230 to 257

The Liberty models of this database agreed with the block's own timing to
within 0.64% in every mode at SS and FF (``tests/liberty_check.sh``), after
the models were given the block's derates. The routed mode-switch run
passed its line accounting (3,979 fills and 3,431 retire lines, none lost or
duplicated, 729 in flight at the cut) and failed its pulse check on every
low phase of ``clk_fast``: 537.7 ps at SS and 547.6 ps at FF, from the OR3
of the mux (``runs/mode-switch-routed.rst``). That led to the NAND mux of
route-12-7.

route-12-7
==========

``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone at
commit 0f8f015, with an empty ``build/``, beside the working checkout. The
change against route-12-6 is the clock mux on NAND2 gates and a NAND3, which
changed the synthesized netlist and so every later stage.

.. list-table:: Stages of route-12-7, 400g, SS unless stated (ps)
   :header-rows: 1

   * - Stage
     - Setup
     - Hold SS
     - Hold FF
     - Notes
   * - placement, ideal clocks
     - -1.8
     -
     -
     - 52,041 cells
   * - trees and repair
     - -2.1
     - no miss
     - no miss
     - 6,006 hold buffers, 60,262 cells
   * - detailed route
     - -17.6
     - -3.6
     - -2.8
     - 0 overflow, 0 violations
   * - ECO round 1, extracted (flow)
     - +0.8
     - +12.9
     - +4.8
     - 408 cells new or resized, 743 nets routed again; round 2 had nothing to repair
   * - signoff
     - -3.5
     - +8.5
     - +4.8
     - 29 endpoints miss setup, all from ``ret_ready``

Every check of the signoff command passed but one::

    FAIL  slack        53 of 54 items passed, 289 s
            fail setup/400g/SS: -0.003524 ns (at least 0), ret_ready to retire.ret_data[22]$_DFF_P_/D; 29 of 25377 endpoints miss, by 0.02801 ns in all
    SIGNOFF FAIL isonoe_rpf (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

The flow's own report had read that path at +0.8 ps. Timed with the slow
corner alone, as sign-off times it, the flow read -3.5 ps too. The port
budgets count from the register nearest the mean clock arrival
(``at_mean_arrival``), and with the slow and the fast corner loaded together
that register is chosen for both at once: the ECO timed ``ret_ready``
against another register than sign-off does at SS. In sign-off the input
delay counts from ``response.rsp_data[459]`` at 338.5 ps, and the capture
register ``retire.ret_data[22]`` is clocked at 260.7 ps. The path has an
input buffer (``BUFx2``) driving 25 fF at a 145 ps slew. A session with the
slow corner alone repaired it with 8 resized cells (+15 ps estimated), which
became the third ECO round of route-12-8.

The electrical check passed (19 of 19), so the scan enable slew is closed.
The static drop was 1.64% (11.5 mV), power 150.6 mW at TT, and 60,577 cells
placed. The Liberty check passed in every mode and corner.

The ``clk_core`` tree came out later and wider than in route-12-6::

    FAIL 400g  clk_fast  slow     sinks  9248  insertion   409 ps  skew  143 ps  mean   335 ps  macros 266 to 315
         earliest staging.bank[1].west.macro/clk, latest sequencer.remote_store[6].rpage[17]$_DFF_P_/CLK
    FAIL 400g  clk_fast  fast     sinks  9248  insertion   317 ps  skew  126 ps  mean   243 ps  macros 191 to 242

The NAND mux took about 8 ps off the mux stage and the mean fell by 11 ps,
but the new placement put 16 loads (48.7 fF) on the gate H-tree buffer
``core_gates_1_10``, whose stage takes 94.6 ps at SS against 59.6 ps in
route-12-4, so the latest gated register moved from 387 to 409 ps. The tree
scripts do not limit the load of a gate H-tree tap, which is the cause to
take up next.

route-12-8: release 1.0
=======================

``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`` at commit 1667c3a, in
a fresh clone beside the working checkout whose build folder held
route-12-7's stages. Every tracked file was given an old date and the two
changed files (``flow/eco.tcl``, ``mk/route.mk``) a new one, so make kept
the stages up to routing, whose inputs are the same as in route-12-7, and
rebuilt the ECO, the final files, the GDS and the views. Rounds 1 and 2
repeated route-12-7's exactly (same cells, same figures). Round 3, with the
slow corner alone::

    round 3, before: slow setup -3.5 ps, hold 8.5 ps
    after repair, estimated: slow setup 20.0 ps, hold 8.5 ps
    cells new or resized: 9, nets routed again: 23
    detailed route violations: 0

The signoff command passed every check::

    PASS  slack        54 of 54 items passed, 298 s
    PASS  electrical   19 of 19 items passed, 296 s
    PASS  ir           2 of 2 items passed, 1062 s
    PASS  clocks       33 of 33 items passed, 1220 s
    PASS  drc          3 of 3 items passed, 1650 s
    SIGNOFF PASS isonoe_rpf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: route-12-7 and route-12-8 in sign-off
   :header-rows: 1

   * - Figure
     - route-12-7
     - route-12-8
   * - setup, 400g SS (ps)
     - -3.5 (29 endpoints)
     - +23.2
   * - setup, 200g SS (ps)
     - +24.6
     - +24.7
   * - hold, FF (ps)
     - +4.8
     - +4.6
   * - worst slew, SS (ps, limit 320)
     - under the limit
     - 304.4
   * - static drop VDD, VSS
     - 1.64%, 1.61%
     - 1.64%, 1.61%
   * - placed cells
     - 60,577
     - 60,581
   * - power at TT
     - 150.6 mW
     - 150.6 mW

The ``clk_core`` tree is route-12-7's (409 ps and 143 ps at SS), and the
own checks that fail are the clock tree report and the pulse check of the
routed mode-switch run, as listed in ``signoff/pending``. The hold buffers
number 6,082 (6,006 after the trees and 76 in the first ECO round), against
9,827 in route-12-4.

route-12-9t, route-12-9 and route-12-10
=======================================

route-12-9t routed route-12-8's tree database (commit 1667c3a) again with
clock nets on M6 and M7 alone, in a scratch checkout, to judge the layer
range (``runs/cts-12.rst``, attempt a, second part). Its route stage had no
router marker and no overflow, setup -23.1 ps and hold -2.4 ps as the route
stage estimates them, and ``clk_core`` at 390 ps and 136 ps at SS against
409 ps and 143 ps.

route-12-9 (commit c0f4017, the clock layers) and route-12-10 (commit
6783383, with the balance from the trunk) were ``make signoff`` runs in
fresh clones, with the build folder holding route-12-8's stages up to
placement, whose inputs had not changed. Their tree stages gave 372 ps and
113 ps, and 391 ps and 57 ps (``runs/cts-12.rst``, gate taps without the
tree builder). route-12-10's repair stage ended at -13.1 ps of setup at SS
(TNS -0.55 ns) with 5,314 hold buffers. Both were stopped during detailed
routing once cts-12-17 had shown a better tree, to give route-12-11 the
machine.

route-12-11
===========

``make signoff NUM_THREADS=8`` at commit 2a4a508 (clock layers, balance from
the trunk, gate taps driving their gates directly), in a fresh clone whose
build folder held route-12-8's stages up to placement. It was restarted
with ``SIGNOFF_FLAGS=--record`` once its ECO had finished, so the final
stage ran twice. The tree stage gave 362 ps and 62 ps (estimate), and the
repair stage -5.3 ps of setup at SS with 4,816 hold buffers, against 6,006
in route-12-8. The route stage had no router marker (setup -16.1 ps, hold
-17.5 ps at FF as the route stage reads them), and the first ECO round left
nothing for the other two::

    round 1, before: slow setup -16.1 ps, hold 5.0 ps; fast setup 166.6 ps, hold -19.5 ps
    after repair, estimated: slow setup 20.1 ps, hold 21.1 ps; fast setup 207.6 ps, hold 10.0 ps
    cells new or resized: 1696, nets routed again: 3404
    round 2, before: slow setup 9.6 ps, hold 20.8 ps; fast setup 164.0 ps, hold 6.0 ps

``clk_core`` on the routed layout came to 392 ps and 96 ps at SS (400g),
against 409 ps and 143 ps in route-12-8, and 284 ps and 78 ps at FF. The
signoff command failed one check::

    FAIL  clocks       30 of 33 items passed
    slew/400g/TT: 60.411 ps (at most 60), response.rsp_data[3]$_DFF_P_/CLK; 1 of 11256 pins over
    SIGNOFF FAIL isonoe_rpf (not signed off): 27 passed; failed: clocks

The pin's leaf is a copy that the tree stage's wide-leaf split made of a
BUFx16f, and at the tree stage with placement parasitics no clock pin read
over 39 ps at TT. The fix is the clock slew stage ``flow/eco_clock.tcl``
after the repair rounds (commit 1b2c7a6): it reads every clock pin's slew
at TT with the ECO's extracted parasitics and gives the driver of any pin
over 55 ps the next size. The run's own checks were stopped for route-12-12.

route-12-12: release 1.1
========================

``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`` at commit 1b2c7a6, in
a fresh clone beside the working checkout whose build folder held
route-12-11's stages up to the ECO rounds (their inputs are unchanged), so
make ran the clock slew stage, the final files, the GDS, the views, the
signoff command and the own checks. The clock slew stage resized one
buffer::

    Clock pin response.rsp_data\[3\]$_DFF_P_/CLK at 60.4 ps: clknet_3_3__leaf_response.data_clock\[0\]_part13_buffer to BUFx24_ASAP7_75t_SL
    clock buffers resized: 1, pins over 55.0 ps left: 0
    nets routed again: 2, detailed route violations: 0

The worst clock pin at TT is then 53.6 ps, and the signoff command passed
every check::

    PASS  slack        54 of 54 items passed
    PASS  clocks       33 of 33 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS isonoe_rpf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: route-12-8 (release 1.0) and route-12-12 (release 1.1)
   :header-rows: 1

   * - Figure
     - route-12-8
     - route-12-12
   * - setup, 400g SS (ps, signoff)
     - +23.2
     - +9.6
   * - setup, 200g SS (ps, signoff)
     - +24.7
     - +19.6
   * - hold, FF (ps, signoff)
     - +4.6
     - +6.0
   * - ``clk_core`` at SS, 400g: insertion, skew (ps)
     - 409, 143
     - 392, 96
   * - ``clk_core`` at FF, 400g: insertion, skew (ps)
     - 317, 126
     - 284, 78
   * - worst clock pin slew at TT (ps, limit 60)
     - 38.5
     - 53.6
   * - worst slew, SS (ps, limit 320)
     - 304.4
     - 282.9
   * - static drop VDD, VSS
     - 1.64%, 1.61%
     - 1.65%, 1.62%
   * - placed cells, hold buffers
     - 60,581, 6,082
     - 60,300, 4,858
   * - power at TT
     - 150.6 mW
     - 150.0 mW

The setup margin at SS in 400g fell from +23.2 to +9.6 ps, on an internal
path (``order.entry_valid[6]`` to ``lookup.c1[47]``) where the flow's final
report also reads +9.6 ps. The ECO's rounds kept their 20 ps setup margin;
they estimate new nets from placement, and the routed worst slack came out
10.5 ps under the first round's estimate (+20.1 ps). The own checks that
fail are the clock tree report (``clk_core`` at SS and TT) and the pulse check of the routed mode-switch run, both in
``signoff/pending``.

route-12-13: release 1.2
========================

Commit ac97bf2 routes the layout twice, with the clock trim between the two
routes, and delays early clock gates in ECO round 1 (``runs/cts-12.rst``,
attempt d). ``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`` ran in a
fresh clone beside the working checkout. Its build folder held route-12-11's
stages up to the clock trees (inputs unchanged), the first route run again
at this commit, whose database file is the same as route-12-11's route, and
the clock trim and final route of the trial made by this commit's scripts
(the trim, run again at eight threads, wrote the same database file). Make
ran the ECO rounds, the clock slew stage, the final files, the GDS, the
views, the signoff command and the own checks. From the ECO's report::

    round 1, before: slow setup -23.8 ps, hold 5.6 ps; fast setup 172.2 ps, hold -19.6 ps
    clk_core clock gates delayed: 2, sinks 277.5 to 358.6 ps at SS before, floor 284.6 ps
    after repair, estimated: slow setup 14.3 ps, hold 32.6 ps; fast setup 177.4 ps, hold 10.0 ps
    round 2, before: slow setup -1.3 ps, hold 33.0 ps; fast setup 170.7 ps, hold 3.6 ps
    round 3, before: slow setup 20.0 ps, hold 33.2 ps
    clock buffers resized: 2, pins over 55.0 ps left: 0

The signoff command passed every check::

    PASS  slack        54 of 54 items passed
    PASS  clocks       33 of 33 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS isonoe_rpf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: route-12-12 (release 1.1) and route-12-13 (release 1.2)
   :header-rows: 1

   * - Figure
     - route-12-12
     - route-12-13
   * - setup, 400g SS (ps, signoff)
     - +9.6
     - +20.0
   * - setup, 200g SS (ps, signoff)
     - +19.6
     - +24.8
   * - hold, FF (ps, signoff)
     - +6.0
     - +6.1
   * - ``clk_core`` at SS, 400g: insertion, skew (ps)
     - 392, 96
     - 359, 73
   * - ``clk_core`` at SS, shift: insertion, skew (ps)
     - 402, 96
     - 369, 73
   * - ``clk_core`` at TT and FF, 400g: insertion, skew (ps)
     - 321, 83 and 284, 78
     - 290, 61 and 256, 58
   * - worst clock pin slew at TT (ps, limit 60)
     - 53.6
     - 53.3
   * - worst slew, SS (ps, limit 320)
     - 282.9
     - 297
   * - static drop VDD, VSS
     - 1.65%, 1.62%
     - 1.65%, 1.62%
   * - placed cells, hold buffers
     - 60,300, 4,858
     - 61,190, 4,931
   * - power at TT
     - 150.0 mW
     - 150.0 mW

The clock tree report now fails only the insertion at SS (359 ps in 400g,
357 ps in 200g, 369 ps in shift); the skew passes at every corner, and TT
passes, which it did not in route-12-12. The setup margin at SS rose from
+9.6 to +20.0 ps. Each route took about 46 minutes on eight threads.

route-12-14: attempt e from an empty build folder
=================================================

Commit 51dc68b carries attempt e of the ``clk_core`` tree
(``runs/cts-12.rst``), the setup and hold Liberty models and the flow
procedures of this round. ``make -j3 signoff NUM_THREADS=12
SIGNOFF_FLAGS=--record RUN_NAME=route-12-14`` ran in a fresh clone beside
the working checkout with an empty build folder, from 21:46 to 23:50, so
2 hours 4 minutes on twelve threads with three make jobs (the signoff
command beside the own checks, and the views side by side). Its synthesis
and placement wrote the same database files as route-12-13's. A first
attempt at commit d63b051 was stopped after its first route (detours from
the spaced tap nets, ``runs/cts-12.rst``). From the route and ECO reports::

    first route: slow setup -34.5 ps, hold 27.3 ps; fast setup 144.1 ps, hold -8.0 ps
    clk_core before the trim: 9238 sinks, 277.9 to 343.4 ps at SS
    delay buffers taken out: clock_delay_7_buffer 38.6, clock_delay_9_buffer 32.6, clock_delay_2_buffer 41.7
    final route: slow setup -28.1 ps, hold 24.1 ps; fast setup 167.8 ps, hold -10.6 ps
    round 1, before: slow setup -28.1 ps, hold 18.1 ps; fast setup 169.9 ps, hold -10.6 ps
    clk_core clock gates delayed: 0, sinks 276.6 to 336.8 ps at SS before, floor 262.8 ps
    round 2, before: slow setup 13.8 ps, hold 31.7 ps; fast setup 186.2 ps, hold 8.8 ps
    nothing to repair, eco.odb kept
    clock buffers resized: 2, pins over 55.0 ps left: 0

The clock tree report passes in every mode and corner for the first time::

    PASS 400g  clk_fast  slow     sinks  9248  insertion   337 ps  skew   60 ps  mean   311 ps  macros 277 to 337
    PASS 200g  clk_slow  slow     sinks  9248  insertion   335 ps  skew   60 ps  mean   309 ps  macros 275 to 335
    PASS shift scan_clk  slow     sinks  9248  insertion   338 ps  skew   60 ps  mean   313 ps  macros 279 to 338

The signoff command failed one check, on one clock pin::

    FAIL  clocks       30 of 33 items passed, 1008 s
            fail slew/400g/TT: 71.448 ps (at most 60), response.rsp_data[17]$_DFF_P_/CLK; 1 of 11256 pins over
    SIGNOFF FAIL isonoe_rpf (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

``response.rsp_data[17]`` and ``[3]`` sit 64 to 68 um from the leaf buffers
that the tree stage split off for them, at the far end of the west margin.
The clock slew stage saw both at 69 ps and resized both drivers to
BUFx24, which cannot speed up a wire, so one pin stayed at 71.4 ps. Every
other check passed: setup +14.6 ps and hold +8.8 ps (signoff), drop 1.66%
and 1.63%, worst slew 285 ps at SS, 149.7 mW. Of the own checks, the clock
tree report, the floorplan check of the routed layout, the Liberty check
(setup models within 0.77%, hold models within 0.56%), the four-state
reset, the mode switch on the RTL, scan shift and SLVT share (6.9%) pass,
every bad input is caught, and the routed mode switch fails its pulse
check as before (554.6 ps at SS, 554.3 ps at FF).

route-12-15: the clock slew stage again
=======================================

Commit 1137cd5 moved a clock pin that lies more than 40 um from its driver
onto the net above that driver. On route-12-14's ECO database (run route-12-15a) the stage
moved both pins, and the flow's final report then read a hold miss at FF::

    slow setup 13.9 ps, hold 30.4 ps
    fast setup 186.3 ps, hold -4.3 ps

Without their leaf buffer the two registers were clocked about 20 ps
earlier at FF, and their data reached a crossing macro input too soon.
Commit b46389b gives such a pin a BUFx12f of its own beside it, fed from the
net above its old leaf buffer, so that its clock keeps its number of
stages. Run route-12-15 ran ``flow/eco_clock.tcl`` and ``flow/finish.tcl``
of that commit on route-12-14's ECO database (twelve threads), and then
``signoff run --only clocks,slack,electrical,routing``::

    clock buffers resized: 0, pins given a buffer: 2, pins over 55.0 ps left: 0
    nets routed again: 4, detailed route violations: 0
    slow setup 13.9 ps, hold 31.7 ps
    fast setup 186.3 ps, hold 8.8 ps
    PASS  electrical   19 of 19 items passed, 162 s
    PASS  slack        54 of 54 items passed, 162 s
    PASS  routing      5 of 5 items passed, 322 s
    PASS  clocks       33 of 33 items passed, 817 s

The other checks of the signoff command, the GDS, the views and the own
checks were not run on it, and it reuses route-12-14's database, so it is
no sign-off. A ``make signoff`` from an empty build folder at b46389b or
later has not been run.

route-12-16: the repaired RTL from an empty build folder
========================================================

Commit ff7ebcb mends the held queue's age matrix and enters the core reset
in step with the host side (``rpf_core_reset``). ``make -j3 signoff
NUM_THREADS=12 SIGNOFF_FLAGS=--record RUN_NAME=route-12-16`` ran in a fresh
clone at that commit with an empty build folder, from 09:18 to 12:02, so
2 hours 44 minutes, slowed by bench and test runs beside it. Synthesis gave
49,056 cells. The new flops moved the placement, and with it the retire
control::

    clk_core at the tree stage: 343 ps insertion, 53 ps skew at SS (338 and 45 in route-12-14)
    first route: slow setup -163.1 ps, hold 3.9 ps; fast setup -21.0 ps, hold -14.3 ps
    clk_core before the trim: 9241 sinks, 276.4 to 351.4 ps at SS
    final route: slow setup -132.8 ps, hold -13.5 ps; fast setup 8.9 ps, hold -11.1 ps
    round 1, before: slow setup -123.3 ps; after repair, estimated: slow setup 11.5 ps
    round 2, before: slow setup -39.7 ps; after repair, estimated: slow setup 20.1 ps
    round 3, before: slow setup -9.2 ps; after repair, estimated: slow setup 20.1 ps
    final: slow setup -18.7 ps, hold 22.8 ps; fast setup 131.4 ps, hold 4.4 ps

The clock trees pass in every mode and corner (``clk_core`` 341 ps and
65 ps at SS in 400g). The signoff command failed two checks::

    FAIL  slack        53 of 54 items passed, 359 s
            fail setup/400g/SS: -0.019046 ns (at least 0), ret_ready to retire.ret_data[322]$_DFF_P_/D; 44 of 25389 endpoints miss, by 0.5856 ns in all
    FAIL  electrical   10 of 19 items passed, 351 s
            fail slew/400g/SS: 1 pins over; worst place5566/A 0.3456 ns (at most 0.32)
    SIGNOFF FAIL isonoe_rpf (not signed off): 26 passed; failed: slack, electrical

Every other check passed, crossings, equivalence and the gate simulations
of the new reset among them. The own checks passed apart from the routed
pulse check, which this run did not reach.

The worst path starts at ``ret_ready`` on the west edge, runs 85 um east
to the OR2 and AND3 of the retire control, which the placer put in the hub
beside ``retire.ret_valid`` and ``retire.skid_valid``, and comes back west
through the enable tree of the 512 ``retire.ret_data`` registers. The
wires alone took about 190 ps. Each repair round sized and buffered it
from placement estimates, which read 30 to 50 ps short of the routes that
followed, so three rounds did not close it. ``place5566/A`` is a load of
a staging write data net (``wd_in[165]``) whose route detoured to 45.7 fF.
``repair_design`` estimates that net from its placement, finds no
violation, and leaves it.

Commit db63971 adds a fourth ECO round, which moves the cells of a failing
path to the midpoint of their path neighbours, and a fifth, which repairs
again. Commit 5072f9e lets the fifth round also put a buffer halfway along
the wire of any load pin that is over the slew limit on its route. Both
were tried on this run's databases with the flow's scripts at twelve
threads, outside make (the rounds' reports below). They are judged by
route-12-17, not here::

    round 4, before: slow setup -18.6 ps, hold 23.1 ps
    cells new or resized: 0, moved: 24, nets routed again: 71
    round 5, before: slow setup -4.1 ps, hold 23.2 ps
    after repair, estimated: slow setup 20.4 ps, hold 23.2 ps
    cells new or resized: 11, nets routed again: 22
    routed: slow setup +8.1 ps (400g), hold at FF +4.4 ps
    slew step and fifth round again on that database: 1 load pin, place5566/A at 345.6 ps, buffer at (49.0, 94.0)
    routed: slow setup +2.9 ps, hold 22.8 ps; fast setup 186.1 ps, hold 4.4 ps; no slew or capacitance violation

route-12-17: the fourth and fifth ECO rounds from an empty build folder
=======================================================================

``make -j3 signoff NUM_THREADS=12 SIGNOFF_FLAGS=--record
RUN_NAME=route-12-17`` started at 12:02 in a fresh clone at db63971 with an
empty build folder. Its checkout was moved to 5072f9e (the fifth round's
slew step) and to e3f33a6 (bench and documents only) before its ECO stage
began. Its synthesis and floorplan wrote the same files as route-12-16's,
but its placement mirrored two cells differently (``_52902_`` and one
response header flop), so everything after placement differs a little::

    first route: slow setup -156.7 ps, hold 5.3 ps; fast setup -12.4 ps, hold -14.5 ps
    clk_core before the trim: 9241 sinks, 277.7 to 351.7 ps at SS
    final route: slow setup -143.4 ps, hold -10.4 ps; fast setup -5.0 ps, hold -8.9 ps
    round 1, before: slow setup -133.5 ps; after repair, estimated: slow setup 11.2 ps
    round 2, before: slow setup -20.8 ps; after repair, estimated: slow setup 22.1 ps
    round 3, before: slow setup -3.1 ps, hold 21.6 ps

The third round stopped the flow in its second ``repair_design``::

    [INFO RSZ-0049] Cloned 1 instances.
    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_55849_/Y' and net '_25070_' at grid (124545, 93195): found route to 1 pins, expected 3
    Error: eco.tcl, 249 RSZ-0074

The setup repair had cloned a gate, and the slew repair that follows it
asked the incremental global route for a net that it had not routed yet.
That second slew repair exists for the hold buffers, and the third to
fifth rounds repair no hold, so commit 08d01d2 runs it only after a hold
repair. make removed the ECO database of the failed recipe, so ``make
signoff`` was started again at 08d01d2 in the same build folder at 14:13,
and ran the ECO stage from its first round.

From the ECO stage at 08d01d2 the rounds repeated the first attempt's
figures exactly up to the third, which now finished::

    round 3, before: slow setup -3.1 ps, hold 21.6 ps; cells new or resized: 18, nets routed again: 57
    round 4, before: slow setup -15.2 ps, hold 21.6 ps; cells new or resized: 0, moved: 95, nets routed again: 266
    round 5, before: slow setup -149.6 ps, hold 21.6 ps; cells new or resized: 18, nets routed again: 31
    clock buffers resized: 1, pins given a buffer: 0, pins over 55.0 ps left: 0
    final: slow setup 0.3 ps, hold 21.3 ps; fast setup 174.3 ps, hold 4.7 ps

The fourth round made the worst path much worse before the fifth mended
it. It moved 95 cells, among them the INVx1 and AO21x1 of the low-half
retire enable, next to the west margin, where they then drove their side
loads in the hub over a long wire (14.8 and 18.9 fF, 194 and 246 ps of
slew), and ``ret_ready`` to ``retire.ret_data[27]`` read -149.5 ps. The
move's rule checks that no other connection under 50 ps of slack gets
longer, but not the load that a longer output net puts on the moved cell
itself, which slows the path through it. The fifth round sized those cells
up and left +0.5 ps after its route. The rule needs that load in its test,
and that is not done.

The signoff command passed every check::

    PASS  slack        54 of 54 items passed, 276 s
    PASS  electrical   19 of 19 items passed, 272 s
    PASS  clocks       33 of 33 items passed, 1358 s
    figures: synth_cells=49056 power_mw=149.33 setup_slack_ns=0.000221 hold_slack_ns=0.004713
    SIGNOFF PASS isonoe_rpf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The clock trees pass in every mode and corner (``clk_core`` 342 and 64 ps
at SS in 400g), the drop is 1.44% on VDD and 1.71% on VSS, and the worst
signal slew is 292.5 ps. Of the own checks only the routed pulse check
fails (554.8 ps at SS, 554.4 ps at FF), and every bad input is caught.
Release 1.3 is declared on this run at 08d01d2. It is not an uninterrupted
run from an empty build folder at that commit: the checkout moved during
the run, and the ECO stage and all after it ran a second time at 08d01d2
in the same folder, from 14:13 to the end of the signoff command at 16:03.

route-12-18: core ports and ring output closed in reset
=======================================================

Commits 1a56d35 and 2746d71 close the get, fill and retire ports at the
``clk_core`` edge at which the core enters reset, and the ring output at
the ``clk_ring`` edge at which the ring reset takes effect. Before them all
four stayed active for one more cycle, and a fill on offer was taken and
dropped in every core reset. The bench runs ``core_reset_transport`` and
``ring_reset_port`` fail on the RTL before and pass after, at 12, 16 and 20
slots. ``make -j3 signoff NUM_THREADS=12 SIGNOFF_FLAGS=--record
RUN_NAME=route-12-18`` ran in a fresh clone at 29d892b with an empty build
folder, from 17:45 to 21:41 (3 hours 56 minutes), with the checkout
unchanged and nothing stopped or restarted. Two earlier starts, at
1a56d35 and 5bd5a0c, were stopped in placement and in synthesis to take in
the new bench test and the ring node's mend. make ended with status 2 on the
two own checks below. Its final route needed 40 iterations of the detailed
router (8 in route-12-17) and took an hour, and the ECO took 68 minutes.
Synthesis gave 49,745 cells and placement 52,236::

    first route: slow setup -58.1 ps, hold -6.6 ps; fast setup 101.9 ps, hold -24.5 ps
    clk_core before the trim: 9241 sinks, 300.6 to 381.2 ps at SS
    final route: slow setup -64.5 ps, hold -7.3 ps; fast setup 91.9 ps, hold -23.9 ps
    round 1, before: slow setup -70.8 ps; cells new or resized: 906, nets routed again: 1704
    clk_core clock gates delayed: 0, sinks 277.3 to 356.1 ps at SS before, floor 282.1 ps
    round 2, before: slow setup -14.6 ps; cells new or resized: 21
    round 3, before: slow setup -44.6 ps; cells new or resized: 4
    round 4, before: slow setup -40.2 ps, hold 15.3 ps; cells new or resized: 0, moved: 105, nets routed again: 257
    round 5, before: slow setup 17.5 ps, hold 18.0 ps; nothing to repair, eco.odb kept
    final: slow setup 17.5 ps, hold 15.6 ps; fast setup 184.8 ps, hold 7.7 ps

The failing path of rounds 3 and 4 was again ``ret_ready`` to
``retire.ret_data``. On round 3's database its capture registers on the
west margin are clocked 47 ps before the mean that the port budget counts
from (258.4 against 305.7 ps). The fourth round's moves closed it this time.

The signoff command passed every check::

    PASS  slack        54 of 54 items passed, 282 s
    PASS  electrical   19 of 19 items passed, 279 s
    PASS  clocks       33 of 33 items passed, 1300 s
    figures: synth_cells=49745 power_mw=149.77 setup_slack_ns=0.017524 hold_slack_ns=0.007354
    SIGNOFF PASS isonoe_rpf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's clock tree report on the routed layout fails in every mode
at SS, on ``clk_core`` insertion::

    FAIL 400g  clk_fast  slow     sinks  9251  insertion   358 ps  skew   80 ps  mean   313 ps  macros 289 to 320
         earliest staging.f0_data[67]$_DFF_P_/CLK, latest response.rsp_data[95]$_DFF_P_/CLK
    FAIL 200g  clk_slow  slow     sinks  9251  insertion   356 ps  skew   80 ps  mean   311 ps  macros 287 to 318
    FAIL shift scan_clk  slow     sinks  9251  insertion   359 ps  skew   80 ps  mean   315 ps  macros 290 to 321

TT (295 ps, 71 ps) and FF (263 ps, 68 ps) pass, as does ``clk_host`` (302
ps and 50 ps at SS). The tree was already late at the tree stage: 365 ps
and a mean of 344 ps at SS, against 343 ps and 320 ps in route-12-17. The
tree stage put the 100 clock gates on 14 taps instead of 11. The placer
put the gate of response data lane 1 above the middle of the core this
time, so it hangs on the north gate trunk (``core_trunk_1``,
``core_gates_1``, ``core_gates_1_00``) with two buffer levels below the
gate, 346 ps to ``response.rsp_data[95]`` at the tree stage, where
route-12-17 had the gate in the south half and reached it from the south
gate trunk (``core_gates_0``) in 330 ps. The tree builder balanced the
rest to that branch, with delay
buffers of 85 ps above the south half. The trim between the routes took
23 of those delay buffers out (three in route-12-14) and moved the bottom
of the window down, but no delay buffer stands above the latest branch, so
its top stayed at 356 ps after the final route. What would mend it is a
shorter path to the north-band gates (their own tap on the north trunk, or
one buffer level below the gate), which changes the tree stage and needs a
new run. Not done.

Of the other own checks, the floorplan check of the routed layout, the
Liberty check (setup models within 0.87%, hold models within 0.63%), the
four-state reset, the mode switch on the RTL, scan shift through all eight
chains and the SLVT share (7.4%) pass. The routed mode-switch run fails its
pulse check as before (steady high phases of 554.8 ps at SS and 554.4 ps
at FF) and passes its line accounting. All twelve bad inputs of ``make
own-checks-bad`` were caught.

route-12-19: clock gates placed before their taps are chosen
=============================================================

The clock tree report on route-12-18's routed layout missed the ``clk_core``
insertion budget at SS (358 ps against 350). Reading the tree stage on
route-12-18's placement showed that the tree builder moves every clock gate
to the centre of the registers that it drives, after the gate H-trees have
been built on the placed positions: 96 of the 100 gates moved, up to 60 um,
and 7 crossed the middle of the core. The gate of response data lane 1 was
placed at y = 161 um, sorted to the north half, and then moved to 102 um,
59 um from its north tap. The north gate H-tree also ran its branches up to
the centre of the north gates and back. With the gates moved first, the
order entries' gates beside the north trunk buffer were reached from the
middle of the core (104, 146 um) through the root at (158, 196) and back to
a tap at (118, 146)::

    core_trunk_1_buffer        100.6 ps   at 104.2 145.7
    core_gates_1_buffer        148.9 ps   at 157.6 195.6
    core_gates_1_10_buffer     191.1 ps   at 161.1 192.6
    core_gates_1_10_00_buffer  236.0 ps   at 117.6 146.2
    order.entry[6] gate CLK    267.9 ps   at 112.3 144.3, latest register 356.3 ps

Commit 9d029ac moves each gate to its registers' centre before the gate
H-trees are built, and places every gate H-tree buffer at the point of its
gates' bounding box nearest to the buffer above, leaving out a node that
would stand within 15 um of it.

The tree stage was tried on route-12-18's placement, outside make
(route-12-19 then wrote a placement database identical to route-12-18's). The figure that
decides the routed insertion is the latest sink with no delay buffer above
it, since the clock trim between the routes can only take delay buffers
out; the tree-stage insertion also counts register branches that the
balance delayed and the trim can bring down.

.. list-table:: Tree stage on route-12-18's placement, 400g, SS, estimated (ps)
   :header-rows: 1

   * - Tree stage
     - Insertion
     - Skew
     - Latest sink without a delay buffer above
   * - as in route-12-18 (29d892b)
     - 365
     - 49
     - 358.7 (``order.entry[6]``)
   * - gates moved to their registers first
     - 358
     - 54
     - 356.3 (``order.entry[6]``)
   * - and gate H-tree buffers at the nearest point of their gates' box
     - 355
     - 53
     - 354.0 (``scoreboard.page_store[11]``)
   * - and a node within 15 um of its parent left out (9d029ac)
     - 355
     - 59
     - 337.4 (``scoreboard.page_store[11]``)

Other changes were tried and not kept, each measured as the latest leaf
when the tree was built (372 ps in route-12-18's tree, 363 ps with the gates
moved first): the tree builder's root buffer under each gate taken out
(451 ps with ICGx2, 388 ps with ICGx5, since a gate drives the leaf buffers
slowly), the north gate root taken out, so that the north trunk buffer drives the
first level of the gate H-tree (368 ps, the north registers' latest leaf
moving from 326 to 363 ps), one H-tree level for the gates (373 ps), the
node folding with the nodes at their gates' centres (390 ps, on the west
response lanes, whose root then also drives the folded node's taps), clock
buffers above 20 fF sized BUFx24 (375 ps), gate taps limited to six gates
(latest sink without a delay buffer 348 ps), and late gates raised one
level before the subtree delays (366 ps, the raised gates slow the nets
they join). The north gate root of the kept tree drives 77.1 fF, 112% of
its load limit, which the stage reports.

``make -j3 signoff NUM_THREADS=12 SIGNOFF_FLAGS=--record
RUN_NAME=route-12-19`` ran in a fresh clone at 9d029ac with an empty build
folder from 00:13, with the checkout unchanged. Synthesis and placement
wrote the same databases as route-12-18, and the tree stage the same
database as the trial above. The first route, the trim and the final route
gave::

    first route: slow setup -117.8 ps, hold 24.2 ps; fast setup 47.5 ps, hold -13.9 ps
    clk_core before the trim: 9241 sinks, 283.3 to 355.7 ps at SS
    predicted after that: 252.1 to 330.6 ps, window floor 262.6 ps
    final route: slow setup -65.2 ps, hold 20.3 ps; fast setup 110.8 ps, hold -4.1 ps
    round 1, before: slow setup -65.2 ps; clk_core sinks 271.1 to 345.7 ps at SS
    round 2, before: slow setup -4.5 ps, hold 22.0 ps; fast setup 145.6 ps, hold 9.6 ps
    round 3, before: slow setup 5.2 ps, hold 21.8 ps

The first ECO round needed four route attempts (three stopped on pins
without an access point, 52 minutes in all). In the third round the setup
repair stopped the run::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place4577/Y' and net 'net4577' at grid (8265, 18525): found route to 1 pins, expected 42
    Error: eco.tcl, 253 RSZ-0074
    make: *** [mk/route.mk:59: build/flow/eco.odb] Error 1

make removed ``eco.odb``, so no final files, GDS, views, signoff command or
own checks were run on this layout. The project's clock tree report was
run by hand on the final route's database and its extracted parasitics
(``route.odb``, before the ECO), beside route-12-18's final route:

.. list-table:: Clock tree report on the final route, before the ECO (ps)
   :header-rows: 1

   * - Clock, mode, corner
     - route-12-18: insertion, skew
     - route-12-19: insertion, skew
   * - ``clk_fast``, 400g, SS
     - 356, 79
     - 346, 75
   * - ``clk_slow``, 200g, SS
     - not run
     - 344, 75
   * - ``scan_clk``, shift, SS
     - not run
     - 348, 75
   * - ``clk_fast``, 400g, TT and FF
     - not run
     - 273, 56 and 237, 48
   * - ``clk_host``, SS
     - 302, 50
     - 303, 52

Every mode and corner passes on route-12-19's final route. The latest
sink is now a retire skid register (``retire.skid_data[334]``), and in
route-12-18 the ECO and the clock slew stage moved the latest sink by 2 ps
(356 to 358 ps), so shift would end at about 350 ps. Two commits follow
from the run. bf4067a lets a setup repair that stops on RSZ-0074 report
and go on, as the hold repair already does. 6fcf5c5 lowers the clock trim's
ceiling from 333 to 328 ps, because the final route put the latest sink
15.4 ps after the trim's prediction (330.6 to 346 ps), which with the
ECO's 2 ps and shift's 2 ps leaves no margin at 333 ps. The trim stage alone,
run on this run's first route with the new ceiling, takes out 16 delay
buffers instead of 12 and predicts 327.2 ps instead of 330.6 ps.

The ECO change was tried by running the ECO rounds by hand at bf4067a on
this run's final route database, at 12 threads, outside make. Rounds 1 and
2 repeated the run exactly (the same three stopped route attempts, and
+5.2 ps before round 3). Round 3's setup repair stopped on RSZ-0074 again,
was reported, and the round went on::

    round 3, before: slow setup 5.2 ps, hold 21.8 ps
    Setup repair stopped: RSZ-0074
    after repair, estimated: slow setup 15.2 ps, hold 21.8 ps
    cells new or resized: 1, moved: 0, nets routed again: 2
    detailed route violations: 0
    round 4, before: slow setup 3.0 ps, hold 21.8 ps

The later rounds, the clock slew stage, the final files and every check
after them were not run on this database.
