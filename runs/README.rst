====
Runs
====

One row for each flow run that decided something. Timing is at SS in the
400g mode, with ideal clocks and placement parasitics, scan flops, clock gates,
5% derates and uncertainty in. Routing columns stay empty until the flow
routes.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Slots
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Placed cells
     - Cell and macro area (um2)
   * - `place-16-1 <place-16.rst>`_
     - before 757462a
     - 16
     - detailed placement
     - -649
     - -50.7
     - not read
     -
     -
     - not read
     - 39,009
   * - `place-16-2 <place-16.rst>`_
     - before 757462a
     - 16
     - detailed placement
     - -261
     - -60.8
     - +10.8
     -
     -
     - 57,652
     - 39,078
   * - `place-16-3 <place-16.rst>`_
     - 757462a
     - 16
     - detailed placement
     - +26.8
     - 0
     - +10.8
     -
     -
     - 57,733
     - 39,091
