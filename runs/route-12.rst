=====================================
Routing, ECO and first sign-off runs
=====================================

Two routed databases were made from the 12-slot netlist of commit 74e57c3
(the OR3 clock mux). route-12-1 carries the clock trees of cts-12-6 and was
used to bring up the route and ECO scripts. route-12-2 carries the trees of
cts-12-9 (commit 40e1f5d) and is the one signed off here. Both were routed
with ``flow/route.tcl`` on eight and six threads: global route on M2 to M7
(clock nets on M4 to M7) with layer adjustments of 0.3, 0.25, 0.15, 0.15,
0.05 and 0.1, then detailed route.

.. list-table:: Global route of route-12-2, ``GRT-0096``
   :header-rows: 1

   * - Layer
     - Usage
     - Overflow
   * - M2
     - 22.0%
     - 0
   * - M3
     - 36.1%
     - 0
   * - M4
     - 14.9%
     - 0
   * - M5
     - 22.5%
     - 0
   * - M6
     - 22.7%
     - 0
   * - M7
     - 8.0%
     - 0

Detailed routing took 61 minutes on six threads and ended with 2 violations,
both M4 spacing between a staging macro's obstruction and the wire of
``staging.bank[2].*.read_data[0]`` at its pin (191.05, 85.13 um and
16.09, 85.13 um). The ECO did not remove them.

ECO
===

The first ECO runs on route-12-1 stopped in detailed routing with::

    [ERROR DRT-1231] Pin retire.skid_data\[303\]$_DFF_P_/SE does not have access point

on a net that the repair had not touched. Padding the new cells by a site
did not help, and keeping registers and clock cells as they were stopped
the hold repair (RSZ-3006, a load pin that can't take a buffer). The stage
is now two scripts: ``flow/eco.tcl`` repairs at both corners on the
extracted parasitics, places the changed cells with every other cell locked
and routes globally in increments, and ``flow/eco_route.tcl`` routes in
detail. When the router stops on DRT-1231, make lists the pin and runs the
second script again with the wires of that cell's nets destroyed. On
route-12-2 the first attempt stopped on
``host_if.response_fifo.header[42][9]/SE`` and the second routed.

.. list-table:: Extracted timing of route-12-2, 400g (ps)
   :header-rows: 1

   * - Stage
     - Setup SS
     - TNS SS
     - Hold SS
     - Hold FF
   * - after routing
     - -79.9
     - -3,432
     - -22.4
     - -30.3
   * - ECO, estimated
     - +2.9
     -
     - +26.3
     - +10.0
   * - ECO, extracted (final)
     - -6.0
     - -19.9
     - +29.0
     - +1.9

The ECO changed or added 4,484 cells and routed 8,540 nets again.

Sign-off
========

signoff-12-1 judged route-12-2 without the ECO and signoff-12-2 with it
(``signoff run signoff/isonoe_rpf.toml -D flow=build/flow_c``). The results
of both are in ``runs/README.rst``; the misses and their causes are listed in
``signoff/pending``.
