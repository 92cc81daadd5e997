=======================
Placement at 12 slots
=======================

At 16 slots placement gave 57,733 cells (run place-16-3). The plan sets the
slot count to the value that lands nearest 50,000 placed cells, so the flow
was run at 12 slots: three staging banks, six fakeram7_256x256, 18 macros, on
a core of 204.66 x 287.55 um (1.4:1, 53% starting utilization).

Run place-12-1
==============

51,804 cells were placed, nearer 50,000, but setup missed by 335 ps::

    Startpoint: staging.f0_tag[6]$_DFF_P_
    Endpoint: staging.bank[2].east.macro (addr_in[5])
    -334.84   slack (VIOLATED)

With B = 3 banks, ``bank = g mod 3`` and ``row = g div 3`` of the global line
were computed by a divider between the F0 register and the macro address, and
the retire and host reads did the same. At 16 slots this is bit slicing.

Fix
===

The mapping now goes through two small constant tables (``slot x 64 = base x
B + rest``, ``line = quotient x B + remainder``). The fill registers the table
outputs with its tag ahead of F0, and the retire keeps a row counter per bank
for each open page. The cycle of every operation is unchanged, and all twelve
bench runs pass at 12, 16 and 20 slots.

Run place-12-2
==============

WNS -17.2 ps, TNS -0.48 ns, hold +10.9 ps, 51,836 placed cells. The worst
paths are now from the ``ret_ready`` input to the 512-bit ``retire.ret_data``
registers, through the port budget and a fan-out tree, which the clock tree
stage's repair is expected to take up. This run used the RTL one change before
commit 0d2d5a0, which then removed a constant flop of ``f0_bank``; that change
was checked by synthesis (49,304 cells) and the bench, not by placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-16-3
     - place-12-1
     - place-12-2
   * - Cells at synthesis
     - 54,697
     - 48,676
     - 49,316
   * - Placed cells
     - 57,733
     - 51,804
     - 51,836
   * - Cell and macro area (um2)
     - 39,091
     - 32,741
     - 32,781
   * - WNS (ps)
     - +26.8
     - -335
     - -17.2

Run place-12-3
==============

CI's run at commit e9fa9f9, the first with 12 slots as the RTL default, gave
WNS -22.3 ps, TNS -0.54 ns, hold +10.8 ps and 51,652 placed cells on a core of
204.93 x 287.82 um (die 207.09 x 289.98 um). The worst paths are again from
``ret_ready`` into ``retire.ret_data``. All 24 floorplan and scan targets of
``tests/check_floorplan.tcl`` pass, with chains of 1,844 core flops (five),
910 host flops (two) and 212 ring flops. The picture is ``place_12slots.png``.

The same database read by ``make report-modes`` (``flow/report_modes.tcl``,
the 200g and shift SDC at SS, placement parasitics, ideal clocks) gave setup +84.5 ps and +425 ps, hold +10.8 ps in
both. In shift mode ``scan_en`` holds every clock gate's test enable, and
OpenSTA then passes no edge through the gates, so the registers behind them
are not timed there.
