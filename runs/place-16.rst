===========================================
Placement at 16 slots, first three runs
===========================================

These runs took the full 16-slot RTL through synthesis, the floorplan and
placement on a core of 224.42 x 315.09 um (die 226.58 x 317.25 um, 1.400:1)
at 53% starting utilization. Timing is read at SS in 400g from
``reports/place_timing.txt``, with ideal clocks.

Run 1
=====

The worst paths ran from the request and snoop FIFO entries (``clk_host``) into
``lookup.c1`` (``clk_fast``), timed as ordinary paths between the clocks::

    Startpoint: host_if.snoop_fifo.entry[1][7]$_DFFE_PP_ (clk_host)
    Endpoint: lookup.c1[100]$_SDFFCE_PP0P_ (clk_fast)
    -649.31   slack (VIOLATED)

These paths cross on a Gray pointer and have a ``set_max_delay`` in the
constraints, but the SDC had been read before the scan swap, which makes new
flop instances, so its exceptions no longer pointed at anything. The SDC is
now read after the swap.

Run 2
=====

With the crossings bounded (they then had 440 ps or more of slack), the misses
were electrical. The synchronized host reset drove the request FIFO entries
through one flop output at 614 ps of slew (-132 ps), and the last flop of
several chains drove its ``scan_out`` pin from far away (-261 ps at
``scan_out[6]``)::

    host_reset_sync.reset_stage[2]$_DFF_P_ -> host_if.request_fifo.entry[2][54]   -132.20
    host_if.response_fifo.host_rsp_data[14]$_DFFE_PP_ -> scan_out[6]             -260.56

Placement had no electrical repair yet. ``buffer_ports`` and ``repair_design``
now run after global placement, with the case analysis on ``scan_en`` and
``test_mode`` lifted while they run, because both commands skip constant nets
and would leave ``scan_en`` unbuffered at every scan flop.

Run 3
=====

Setup closes at placement: WNS +26.8 ps, TNS 0, the worst path from
``lookup.c4[38]`` to the table write enable ``lookup.c4_write``, and hold
+10.8 ps before any hold repair. Three slew misses of 7 ps or less remain for
the clock tree stage's repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
     - Run 3
   * - WNS (ps)
     - -649
     - -261
     - +26.8
   * - TNS (ns)
     - -50.7
     - -60.8
     - 0
   * - Placed cells
     - not read
     - 57,652
     - 57,733
   * - Cells at synthesis
     - 54,688
     - 54,697
     - 54,697
   * - Utilization
     - 55%
     - 55%
     - 55.3%

Synthesis gave 54,697 cells (11,807 flops, 98 clock gates, 11.7% SLVT) and
placement 57,733 (8,239 buffers, 5.2% SLVT). The plan estimated about 28,000
logic cells, so the logic is about twice its estimate. Not checked in these
runs: the 200g and shift modes after repair, hold at FF, the clock trees,
routability and IR drop. The picture of run 3 is ``place_16slots.png``.
